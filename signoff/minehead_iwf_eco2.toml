# ECO 2: the RTL and bench with every patch in eco/ (make eco-copy), laid out anew by the frozen scripts and
# constraints (make eco2-layout). make eco2-layout writes the design file, with the patched copies in
# place of rtl/ and tb/. The planted faults of the project's own checks stay with the released layout's
# configuration, signoff/minehead_iwf.toml.
include = "signoff/minehead_iwf.limits.toml"
design = "build/eco2/design.json"

# The ECO's layout; another build folder with -D flow=FOLDER
[vars]
flow = "build/eco2/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Shift mode names each tree's copy of scan_clk, to cut the paths between trees; they are held as scan_clk.
[[timing.clock]]
name = ["scan_clk_pkt", "scan_clk_odu", "scan_clk_apb"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.1]

# Scan ports in functional mode keep the north edge's budget, as the APB ports do.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# SRAMs of the kit; two of them need models of our own
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Scan chains are stitched after the first placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_egress.u_write.write_gray*", "u_egress.u_read.read_gray*"]
reason = "FIFO pointers cross as Gray codes through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bus_request", "u_registers.bus_acknowledge"]
reason = "APB request and acknowledge, four-phase"

[[crossing]]
scheme = "qualified"
from = ["u_apb.bus_address*", "u_apb.bus_write", "u_apb.bus_write_data*", "u_registers.bus_read_data*", "u_registers.bus_error"]
reason = "the bridge holds the address, direction and write data from the request to the acknowledge, and they have no reset, so a presetn that drops the request leaves them as they are while the register file may still copy them; the register file's response has no reset and is held from the acknowledge until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_egress.u_write.sideband*"]
reason = "a sideband entry is written before the write pointer that covers its segment crosses"

[[crossing]]
scheme = "reset"
from = ["rst_pkt_n", "rst_odu_n", "presetn"]
modes = ["func"]
reason = "each reset pin is asynchronous to every clock, and both its assertion and its release pass through a plain two-flop synchronizer, without asynchronous clear, in every domain that it reaches (the specification, section Resets)"

[[crossing]]
scheme = "other"
from = ["rst_pkt_n", "rst_odu_n", "presetn"]
modes = ["shift"]
reason = "in shift mode the reset synchronizers run on the scan clock and hold no functional state"

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "no register has a field in write-data bits 23:20 or 30:28 (the interface specification, section Registers)"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge takes each access in its setup phase and ends it with apb_pready, which the master samples in the access phase, so the slave needs no penable"

# The released layout's ports, pins, pin order and outline hold. Its cells, wires and trees do not, since
# the patched copy is laid out anew.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO changes the logic of a third of the block, so only the boundary that the chip sees is held"

# ECO 2's hand-off views: the committed abstract and timing models equal the ones that make signoff-eco2
# rebuilds
[[rebuilt]]
committed = "views/eco2/minehead_iwf.lef"
built = "build/eco2/handoff/minehead_iwf.lef"

[[rebuilt]]
committed = "views/eco2/minehead_iwf_*.lib"
built = "build/eco2/handoff/minehead_iwf_*.lib"
