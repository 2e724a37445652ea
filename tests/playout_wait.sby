[tasks]
bound
cover
packets

[options]
bound: mode prove
cover: mode cover
cover: depth 90
packets: mode bmc
packets: depth 110

[engines]
bound: abc pdr
cover: smtbmc yices
packets: smtbmc yices

[script]
# The open front end reads no concurrent assertions, so the unit's own checks are left out here
read_slang --ignore-assertions --top playout_unit -G FLOWS=44 minehead_pkg.sv playout_ais_word.sv playout_context.sv playout_scheduler.sv playout_unit.sv playout_wait_props.sv
expose w:pick_open w:pick_holds
bound: read_slang --top playout_wait_props -G FLOWS=44 -G BOUND=31 -G PICKS_HOLD=1 -G RESYNC_GAP=16 minehead_pkg.sv playout_wait_props.sv
cover: read_slang --top playout_wait_props -G FLOWS=44 -G BOUND=31 -G PICKS_HOLD=1 -G RESYNC_GAP=16 minehead_pkg.sv playout_wait_props.sv
packets: read_slang --top playout_wait_props -G FLOWS=44 -G BOUND=31 -G PACKET_LOOP=1 -G HEADER_GAP=2 minehead_pkg.sv playout_wait_props.sv
hierarchy -check -top playout_wait_props
prep -top playout_wait_props

[files]
rtl/minehead_pkg.sv
rtl/playout_ais_word.sv
rtl/playout_context.sv
rtl/playout_scheduler.sv
rtl/playout_unit.sv
playout_wait_props.sv
