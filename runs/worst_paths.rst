Worst paths of the release layout
=================================

The tables below are written by ``scripts/worst_paths`` on the release layout (built by
``make gds`` from commit a2a2bba and unchanged since), with the shift-mode constraints of
release 1.1 and the flow's own extraction (``6_final.spef``), in the checkout of commit
fd47f53. They are the tool's output as it came, only this heading and the notes at the end
are added. Sign-off's figures on the same layout differ by a few ps (setup +41.1 ps, hold
+6.6 ps in the functional mode at FF). The tables for the shift constraints of release 1.0
are compared with these in run record Own checks after release 1.1.

These are the 20 worst setup paths at SS and hold paths at FF in each mode, one for each endpoint, on the layout ``build/flow/6_final.def`` with the parasitics ``build/flow/6_final.spef``, from the checkout at fd47f53. Slack is in ps. A path takes the first class that fits: synchronizer (ends at the data input of a synchronizer's first stage), SRAM pin (starts or ends at a macro pin), port (starts at an input or ends at an output), scan chain (ends at the SI pin of a scan flop) and register (the rest).

.. table:: Worst slack and violating endpoints of the whole layout

   ===== =========== =========== ===================
   mode  check       worst slack violating endpoints
   ===== =========== =========== ===================
   func  setup at SS 47.3        0
   func  hold at FF  8.2         0
   shift setup at SS 685.0       0
   shift hold at FF  12.7        0
   ===== =========== =========== ===================

.. table:: Classes among the 20 worst paths

   ===== =========== ============ ===== ===========
   mode  check       class        paths worst slack
   ===== =========== ============ ===== ===========
   func  setup at SS synchronizer 0     none
   func  setup at SS SRAM pin     1     47.3
   func  setup at SS port         0     none
   func  setup at SS scan chain   0     none
   func  setup at SS register     19    51.5
   func  hold at FF  synchronizer 0     none
   func  hold at FF  SRAM pin     1     12.7
   func  hold at FF  port         19    8.2
   func  hold at FF  scan chain   0     none
   func  hold at FF  register     0     none
   shift setup at SS synchronizer 6     685.0
   shift setup at SS SRAM pin     0     none
   shift setup at SS port         14    4664.0
   shift setup at SS scan chain   0     none
   shift setup at SS register     0     none
   shift hold at FF  synchronizer 0     none
   shift hold at FF  SRAM pin     1     12.7
   shift hold at FF  port         0     none
   shift hold at FF  scan chain   19    13.1
   shift hold at FF  register     0     none
   ===== =========== ============ ===== ===========

.. table:: Setup at SS, functional mode

   ==== ===== ======== ======================================================== ========================================================== =========== ===========
   rank slack class    startpoint                                               endpoint                                                   launch      capture
   ==== ===== ======== ======================================================== ========================================================== =========== ===========
   1    47.3  SRAM pin ``u_sequence.packet_slot[0]$_DFF_P_/QN``                 ``u_buffer.g_window[1].u_bank.u_macro/ce_in``              ``clk_pkt`` ``clk_pkt``
   2    51.5  register ``u_sequence.g_flow[23].u_flow.span[0]$_SDFFE_PP0P_/QN`` ``u_playout.u_scheduler.request[25]$_SDFF_PP0_/D``         ``clk_pkt`` ``clk_pkt``
   3    52.8  register ``u_registers.flow_depth[92]$_SDFFE_PP0P_/QN``           ``u_playout.u_scheduler.request[5]$_SDFF_PP0_/D``          ``clk_pkt`` ``clk_pkt``
   4    53.5  register ``u_playout.u_scheduler.pick_flow[0]$_SDFF_PP0_/QN``     ``u_sequence.g_flow[12].u_flow.base_ready$_SDFF_PP0_/D``   ``clk_pkt`` ``clk_pkt``
   5    54.6  register ``u_sequence.g_flow[23].u_flow.span[0]$_SDFFE_PP0P_/QN`` ``u_playout.u_scheduler.request[30]$_SDFF_PP0_/D``         ``clk_pkt`` ``clk_pkt``
   6    55.0  register ``u_sequence.g_flow[23].u_flow.span[0]$_SDFFE_PP0P_/QN`` ``u_playout.u_scheduler.request[29]$_SDFF_PP0_/D``         ``clk_pkt`` ``clk_pkt``
   7    55.2  register ``u_sequence.g_flow[23].u_flow.span[0]$_SDFFE_PP0P_/QN`` ``u_playout.u_scheduler.request[31]$_SDFF_PP0_/D``         ``clk_pkt`` ``clk_pkt``
   8    56.6  register ``u_sequence.g_flow[23].u_flow.span[0]$_SDFFE_PP0P_/QN`` ``u_playout.u_scheduler.request[26]$_SDFF_PP0_/D``         ``clk_pkt`` ``clk_pkt``
   9    56.7  register ``u_sequence.g_flow[23].u_flow.span[0]$_SDFFE_PP0P_/QN`` ``u_playout.u_scheduler.request[43]$_SDFF_PP0_/D``         ``clk_pkt`` ``clk_pkt``
   10   56.8  register ``u_sequence.g_flow[23].u_flow.span[0]$_SDFFE_PP0P_/QN`` ``u_playout.u_scheduler.request[22]$_SDFF_PP0_/D``         ``clk_pkt`` ``clk_pkt``
   11   57.0  register ``u_sequence.g_flow[23].u_flow.span[0]$_SDFFE_PP0P_/QN`` ``u_playout.u_scheduler.request[28]$_SDFF_PP0_/D``         ``clk_pkt`` ``clk_pkt``
   12   57.1  register ``u_sequence.g_flow[23].u_flow.span[0]$_SDFFE_PP0P_/QN`` ``u_playout.u_scheduler.request[2]$_SDFF_PP0_/D``          ``clk_pkt`` ``clk_pkt``
   13   57.3  register ``u_sequence.g_flow[23].u_flow.span[0]$_SDFFE_PP0P_/QN`` ``u_playout.u_scheduler.request[27]$_SDFF_PP0_/D``         ``clk_pkt`` ``clk_pkt``
   14   57.3  register ``u_sequence.decision_distance[9]$_DFF_P_/QN``           ``u_sequence.g_flow[8].u_flow.base_accepted$_SDFF_PP0_/D`` ``clk_pkt`` ``clk_pkt``
   15   57.4  register ``u_sequence.g_flow[23].u_flow.span[0]$_SDFFE_PP0P_/QN`` ``u_playout.u_scheduler.request[0]$_SDFF_PP0_/D``          ``clk_pkt`` ``clk_pkt``
   16   57.5  register ``u_sequence.g_flow[23].u_flow.span[0]$_SDFFE_PP0P_/QN`` ``u_playout.u_scheduler.request[34]$_SDFF_PP0_/D``         ``clk_pkt`` ``clk_pkt``
   17   58.3  register ``u_sequence.g_flow[23].u_flow.span[0]$_SDFFE_PP0P_/QN`` ``u_playout.u_scheduler.request[40]$_SDFF_PP0_/D``         ``clk_pkt`` ``clk_pkt``
   18   58.6  register ``u_sequence.g_flow[23].u_flow.span[0]$_SDFFE_PP0P_/QN`` ``u_playout.u_scheduler.request[23]$_SDFF_PP0_/D``         ``clk_pkt`` ``clk_pkt``
   19   58.9  register ``u_sequence.decision_distance[9]$_DFF_P_/QN``           ``u_sequence.g_flow[0].u_flow.base_ready$_SDFF_PP0_/D``    ``clk_pkt`` ``clk_pkt``
   20   59.1  register ``u_sequence.g_flow[23].u_flow.span[0]$_SDFFE_PP0P_/QN`` ``u_playout.u_scheduler.request[3]$_SDFF_PP0_/D``          ``clk_pkt`` ``clk_pkt``
   ==== ===== ======== ======================================================== ========================================================== =========== ===========

.. table:: Hold at FF, functional mode

   ==== ===== ======== ========================================== ================================================== =========== ===========
   rank slack class    startpoint                                 endpoint                                           launch      capture
   ==== ===== ======== ========================================== ================================================== =========== ===========
   1    8.2   port     ``pkt_tdata[241]``                         ``u_receiver.input_data[241]$_DFF_P_/D``           ``clk_pkt`` ``clk_pkt``
   2    8.3   port     ``pkt_tdata[253]``                         ``u_receiver.input_data[253]$_DFF_P_/D``           ``clk_pkt`` ``clk_pkt``
   3    8.3   port     ``pkt_tdata[212]``                         ``u_receiver.input_data[212]$_DFF_P_/D``           ``clk_pkt`` ``clk_pkt``
   4    9.3   port     ``pkt_tdata[240]``                         ``u_receiver.input_data[240]$_DFF_P_/D``           ``clk_pkt`` ``clk_pkt``
   5    9.3   port     ``pkt_tdata[243]``                         ``u_receiver.input_data[243]$_DFF_P_/D``           ``clk_pkt`` ``clk_pkt``
   6    9.6   port     ``pkt_tdata[244]``                         ``u_receiver.input_data[244]$_DFF_P_/D``           ``clk_pkt`` ``clk_pkt``
   7    9.8   port     ``pkt_tdata[255]``                         ``u_receiver.input_data[255]$_DFF_P_/D``           ``clk_pkt`` ``clk_pkt``
   8    10.1  port     ``pkt_tdata[238]``                         ``u_receiver.input_data[238]$_DFF_P_/D``           ``clk_pkt`` ``clk_pkt``
   9    10.1  port     ``pkt_tlast``                              ``u_receiver.input_last$_DFF_P_/D``                ``clk_pkt`` ``clk_pkt``
   10   10.7  port     ``pkt_tdata[247]``                         ``u_receiver.input_data[247]$_DFF_P_/D``           ``clk_pkt`` ``clk_pkt``
   11   11.0  port     ``pkt_tdata[242]``                         ``u_receiver.input_data[242]$_DFF_P_/D``           ``clk_pkt`` ``clk_pkt``
   12   11.3  port     ``pkt_tdata[254]``                         ``u_receiver.input_data[254]$_DFF_P_/D``           ``clk_pkt`` ``clk_pkt``
   13   11.8  port     ``pkt_tdata[206]``                         ``u_receiver.input_data[206]$_DFF_P_/D``           ``clk_pkt`` ``clk_pkt``
   14   11.8  port     ``pkt_tdata[246]``                         ``u_receiver.input_data[246]$_DFF_P_/D``           ``clk_pkt`` ``clk_pkt``
   15   12.1  port     ``pkt_tdata[252]``                         ``u_receiver.input_data[252]$_DFF_P_/D``           ``clk_pkt`` ``clk_pkt``
   16   12.1  port     ``pkt_tdata[248]``                         ``u_receiver.input_data[248]$_DFF_P_/D``           ``clk_pkt`` ``clk_pkt``
   17   12.2  port     ``pkt_tdata[201]``                         ``u_receiver.input_data[201]$_DFF_P_/D``           ``clk_pkt`` ``clk_pkt``
   18   12.4  port     ``pkt_tdata[215]``                         ``u_receiver.input_data[215]$_DFF_P_/D``           ``clk_pkt`` ``clk_pkt``
   19   12.7  SRAM pin ``u_buffer.pocket_data[304]$_DFFE_PP_/QN`` ``u_buffer.g_payload[3].u_bank.u_macro/wd_in[48]`` ``clk_pkt`` ``clk_pkt``
   20   12.8  port     ``pkt_tdata[219]``                         ``u_receiver.input_data[219]$_DFF_P_/D``           ``clk_pkt`` ``clk_pkt``
   ==== ===== ======== ========================================== ================================================== =========== ===========

.. table:: Setup at SS, scan shift mode

   ==== ====== ============ ============= ======================================================= ================ ================
   rank slack  class        startpoint    endpoint                                                launch           capture
   ==== ====== ============ ============= ======================================================= ================ ================
   1    685.0  synchronizer ``rst_pkt_n`` ``u_reset_pkt_odu.first_stage$_DFF_P_/D``               none             ``scan_clk_odu``
   2    693.8  synchronizer ``rst_pkt_n`` ``u_reset_pkt.first_stage$_DFF_P_/D``                   none             ``scan_clk_pkt``
   3    860.8  synchronizer ``rst_odu_n`` ``u_reset_odu.first_stage$_DFF_P_/D``                   none             ``scan_clk_odu``
   4    861.4  synchronizer ``rst_odu_n`` ``u_reset_odu_pkt.first_stage$_DFF_P_/D``               none             ``scan_clk_pkt``
   5    879.3  synchronizer ``rst_pkt_n`` ``u_reset_pkt_apb.first_stage$_DFF_P_/D``               none             ``scan_clk_apb``
   6    884.0  synchronizer ``presetn``   ``u_reset_apb.first_stage$_DFF_P_/D``                   none             ``scan_clk_apb``
   7    4664.0 port         ``scan_en``   ``u_sequence.g_flow[28].u_flow.u_state_gate.u_cell/SE`` ``scan_clk_pkt`` ``scan_clk_pkt``
   8    4665.3 port         ``scan_en``   ``u_sequence.g_flow[27].u_flow.u_state_gate.u_cell/SE`` ``scan_clk_pkt`` ``scan_clk_pkt``
   9    4673.0 port         ``scan_en``   ``u_sequence.g_flow[29].u_flow.u_state_gate.u_cell/SE`` ``scan_clk_pkt`` ``scan_clk_pkt``
   10   4673.6 port         ``scan_en``   ``u_sequence.g_flow[31].u_flow.u_state_gate.u_cell/SE`` ``scan_clk_pkt`` ``scan_clk_pkt``
   11   4712.2 port         ``scan_en``   ``u_sequence.g_flow[18].u_flow.u_state_gate.u_cell/SE`` ``scan_clk_pkt`` ``scan_clk_pkt``
   12   4741.1 port         ``scan_en``   ``u_sequence.g_flow[16].u_flow.u_base_gate.u_cell/SE``  ``scan_clk_pkt`` ``scan_clk_pkt``
   13   4749.5 port         ``scan_en``   ``u_sequence.g_flow[17].u_flow.u_state_gate.u_cell/SE`` ``scan_clk_pkt`` ``scan_clk_pkt``
   14   4846.0 port         ``scan_en``   ``u_sequence.g_flow[10].u_flow.u_base_gate.u_cell/SE``  ``scan_clk_pkt`` ``scan_clk_pkt``
   15   4861.2 port         ``scan_en``   ``u_sequence.g_flow[20].u_flow.u_state_gate.u_cell/SE`` ``scan_clk_pkt`` ``scan_clk_pkt``
   16   4923.0 port         ``scan_en``   ``u_sequence.g_flow[2].u_flow.u_base_gate.u_cell/SE``   ``scan_clk_pkt`` ``scan_clk_pkt``
   17   4923.4 port         ``scan_en``   ``u_sequence.g_flow[38].u_flow.u_base_gate.u_cell/SE``  ``scan_clk_pkt`` ``scan_clk_pkt``
   18   4923.6 port         ``scan_en``   ``u_sequence.g_flow[0].u_flow.u_base_gate.u_cell/SE``   ``scan_clk_pkt`` ``scan_clk_pkt``
   19   4938.4 port         ``scan_en``   ``u_sequence.g_flow[37].u_flow.u_state_gate.u_cell/SE`` ``scan_clk_pkt`` ``scan_clk_pkt``
   20   4948.4 port         ``scan_en``   ``u_sequence.g_flow[39].u_flow.u_base_gate.u_cell/SE``  ``scan_clk_pkt`` ``scan_clk_pkt``
   ==== ====== ============ ============= ======================================================= ================ ================

.. table:: Hold at FF, scan shift mode

   ==== ===== ========== ================================================= ================================================== ================ ================
   rank slack class      startpoint                                        endpoint                                           launch           capture
   ==== ===== ========== ================================================= ================================================== ================ ================
   1    12.7  SRAM pin   ``u_buffer.pocket_data[304]$_DFFE_PP_/QN``        ``u_buffer.g_payload[3].u_bank.u_macro/wd_in[48]`` ``scan_clk_pkt`` ``scan_clk_pkt``
   2    13.1  scan chain ``u_egress.u_read.skid_second[94]$_DFFE_PP_/QN``  ``u_egress.u_read.segment_info[12]$_DFFE_PP_/SI``  ``scan_clk_odu`` ``scan_clk_odu``
   3    13.1  scan chain ``u_egress.u_read.out_word[33]$_DFFE_PP_/QN``     ``u_egress.u_read.out_word[80]$_DFFE_PP_/SI``      ``scan_clk_odu`` ``scan_clk_odu``
   4    13.2  scan chain ``u_egress.u_read.skid_second[43]$_DFFE_PP_/QN``  ``u_egress.u_read.skid_second[51]$_DFFE_PP_/SI``   ``scan_clk_odu`` ``scan_clk_odu``
   5    13.5  scan chain ``u_egress.u_read.out_word[122]$_DFFE_PP_/QN``    ``u_egress.u_read.skid_first[138]$_DFFE_PP_/SI``   ``scan_clk_odu`` ``scan_clk_odu``
   6    13.5  scan chain ``u_egress.u_read.out_word[133]$_DFFE_PP_/QN``    ``u_egress.u_read.skid_first[108]$_DFFE_PP_/SI``   ``scan_clk_odu`` ``scan_clk_odu``
   7    13.5  scan chain ``u_egress.u_read.skid_second[138]$_DFFE_PP_/QN`` ``u_egress.u_read.out_word[92]$_DFFE_PP_/SI``      ``scan_clk_odu`` ``scan_clk_odu``
   8    13.5  scan chain ``u_egress.u_read.skid_first[50]$_DFFE_PP_/QN``   ``u_egress.u_read.skid_second[26]$_DFFE_PP_/SI``   ``scan_clk_odu`` ``scan_clk_odu``
   9    13.6  scan chain ``u_egress.u_read.out_word[102]$_DFFE_PP_/QN``    ``u_egress.u_read.skid_first[93]$_DFFE_PP_/SI``    ``scan_clk_odu`` ``scan_clk_odu``
   10   13.8  scan chain ``u_buffer.pocket_data[325]$_DFFE_PP_/QN``        ``u_buffer.pocket_data[328]$_DFFE_PP_/SI``         ``scan_clk_pkt`` ``scan_clk_pkt``
   11   13.8  scan chain ``u_egress.u_read.out_word[106]$_DFFE_PP_/QN``    ``u_egress.u_read.out_word[86]$_DFFE_PP_/SI``      ``scan_clk_odu`` ``scan_clk_odu``
   12   13.9  scan chain ``u_egress.u_read.out_word[141]$_DFFE_PP_/QN``    ``u_egress.u_read.skid_second[127]$_DFFE_PP_/SI``  ``scan_clk_odu`` ``scan_clk_odu``
   13   14.1  scan chain ``u_egress.u_read.out_word[92]$_DFFE_PP_/QN``     ``u_egress.u_read.skid_second[93]$_DFFE_PP_/SI``   ``scan_clk_odu`` ``scan_clk_odu``
   14   14.2  scan chain ``u_egress.u_read.skid_first[73]$_DFFE_PP_/QN``   ``u_egress.u_read.skid_second[107]$_DFFE_PP_/SI``  ``scan_clk_odu`` ``scan_clk_odu``
   15   14.4  scan chain ``u_egress.u_read.skid_first[47]$_DFFE_PP_/QN``   ``u_egress.u_read.skid_first[26]$_DFFE_PP_/SI``    ``scan_clk_odu`` ``scan_clk_odu``
   16   14.4  scan chain ``u_egress.u_read.skid_second[74]$_DFFE_PP_/QN``  ``u_egress.u_read.skid_first[67]$_DFFE_PP_/SI``    ``scan_clk_odu`` ``scan_clk_odu``
   17   14.6  scan chain ``u_egress.u_read.skid_second[8]$_DFFE_PP_/QN``   ``u_egress.u_read.skid_first[11]$_DFFE_PP_/SI``    ``scan_clk_odu`` ``scan_clk_odu``
   18   14.6  scan chain ``u_egress.u_read.read_gray[3]$_DFFE_PP_/QN``     ``u_egress.u_read.read_pointer[3]$_DFFE_PP_/SI``   ``scan_clk_odu`` ``scan_clk_odu``
   19   14.6  scan chain ``u_egress.u_read.skid_second[50]$_DFFE_PP_/QN``  ``u_egress.u_read.skid_second[47]$_DFFE_PP_/SI``   ``scan_clk_odu`` ``scan_clk_odu``
   20   14.7  scan chain ``u_egress.u_read.skid_first[80]$_DFFE_PP_/QN``   ``u_egress.u_read.skid_second[81]$_DFFE_PP_/SI``   ``scan_clk_odu`` ``scan_clk_odu``
   ==== ===== ========== ================================================= ================================================== ================ ================


What limits each class
----------------------

Register to register (setup at SS, 47 to 59 ps). The worst paths run from a flow's span
register through the scheduler's urgency compare to its request register. The span register
sits behind its flow's clock gate, so its clock arrives after the scheduler's. The cause is
logic depth in the scheduler, not the floorplan: the launch and capture registers lie in the
same part of the band.

SRAM pin (setup 47.3 ps into a window bank's ``ce_in``, hold 12.7 ps into a payload bank's
``wd_in``). Much of the hold requirement is the macro's own hold time from its typical view,
applied unchanged at FF, so these figures are estimates. The pockets keep the data wires
short, and each SRAM clock pin hangs on a leaf buffer near its registers.

Port (hold at FF, 8.2 ps in the functional mode). The worst are packet data bits near the
top of the west edge. Each port counts from the packet tree's mean arrival with a minimum
input delay of 0, so a port register whose clock arrives after the mean needs that much data
delay, which hold repair adds as delay cells. Setup on the ports has hundreds of ps to spare,
and in shift mode ``scan_en`` has over 4.6 ns into the clock gates.

Crossing into a synchronizer (setup in shift mode, 685 ps and more). Only the reset pins reach
a first stage through a timed path, bounded by one packet clock period. ``rst_pkt_n`` reaches
the ODU domain's synchronizer at the east edge across the whole band. Its hold is false by
constraint, so the class never appears in the hold tables.

Scan chain (hold in shift mode, 13.1 ps). The chains of the ODU tree connect Q to SI between
neighbouring registers, so their hold rests on the leaves' skew alone. No chain leaves its
tree (14 chains on ``clk_pkt``, one on ``clk_odu`` and one on ``pclk``).

No class has a cause in the floorplan, the trees or the chains that a change there would
remove at a gain. In shift mode the scan flops' SE pins are held at 1, so the shift hold table
holds scan links and one SRAM pin, and no port path.
