# Functional mode, in ps and fF

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_pkt -period 941 [get_ports clk_pkt]
set_clock_uncertainty -setup 28 [get_clocks clk_pkt]
set_clock_uncertainty -hold 8 [get_clocks clk_pkt]

create_clock -name clk_odu -period 1111 [get_ports clk_odu]
set_clock_uncertainty -setup 33 [get_clocks clk_odu]
set_clock_uncertainty -hold 8 [get_clocks clk_odu]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 100 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Mode
# The clock muxes pass the functional clocks and every scan flop takes D. The scan clock is held low,
# so that the muxes' scan inputs carry no path into the trees.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_clk]

# The layout flow sets scan_enable_free and leaves scan_en open, so that hold repair also sees the
# paths into the scan inputs. The enable's own paths are timed in shift mode, so they are false here.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
  set_false_path -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays get twice the derate of the cells.
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Packet interface, west edge
set packet_time [at_mean_arrival clk_pkt]
set packet_inputs [get_ports {pkt_tdata* pkt_tkeep* pkt_tvalid pkt_tlast}]
set_input_delay {*}$packet_time -max 500 $packet_inputs
set_input_delay {*}$packet_time -min 0 $packet_inputs
set_output_delay {*}$packet_time -max 450 [get_ports pkt_tready]
set_output_delay {*}$packet_time -min 0 [get_ports pkt_tready]

# ODU interface, east edge
set odu_time [at_mean_arrival clk_odu]
set odu_outputs [get_ports {odu_data* odu_valid odu_flow* odu_sos odu_ais odu_sof odu_sof_lane* odu_mfs}]
set_input_delay {*}$odu_time -max 400 [get_ports odu_ready]
set_input_delay {*}$odu_time -min 0 [get_ports odu_ready]
set_output_delay {*}$odu_time -max 440 $odu_outputs
set_output_delay {*}$odu_time -min 0 $odu_outputs

# APB interface, north edge
set apb_time [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_time -max 4000 $apb_inputs
set_input_delay {*}$apb_time -min 0 $apb_inputs
set_output_delay {*}$apb_time -max 4000 $apb_outputs
set_output_delay {*}$apb_time -min 0 $apb_outputs

# Scan ports, north edge
# They are constant here, since scan_mode gates them, but they keep the north edge's budget against pclk.
set scan_inputs [get_ports scan_in*]
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  set_input_delay {*}$apb_time -max 4000 $scan_inputs
  set_input_delay {*}$apb_time -min 0 $scan_inputs
}
set_output_delay {*}$apb_time -max 4000 [get_ports scan_out*]
set_output_delay {*}$apb_time -min 0 [get_ports scan_out*]

# With scan_en open in the layout flow, each scan input is timed against the tree whose chain it
# starts, as in shift mode, so that hold repair sees it. The gate behind each scan input is opened for
# this by a case on its other input, which scan_mode holds low here. Against pclk a chain into the
# packet tree would be a crossing with no hold check. Setup on these paths belongs to shift mode's
# 10 ns period, so it is false here.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
  foreach port [get_ports scan_in*] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        if {[get_full_name $other] ne [get_full_name $pin]} { set_case_analysis 1 $other }
      }
    }
    set chain_clock ""
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
        if {![catch {get_property $clock_pin clocks} clocks] && [llength $clocks]} {
          set chain_clock [get_name [lindex $clocks 0]]
        }
      }
    }
    if {$chain_clock eq ""} {
      set chain_time $apb_time
    } else {
      set chain_time [at_mean_arrival $chain_clock]
    }
    set_input_delay {*}$chain_time -max 4000 $port
    set_input_delay {*}$chain_time -min 0 $port
    set_false_path -setup -from $port
  }
}

# Asynchronous resets
# Each reset pin reaches only two-flop synchronizers, so it is bounded by the fastest clock it meets and has no hold check.
set reset_inputs [get_ports {rst_pkt_n rst_odu_n presetn}]
set_max_delay -ignore_clock_latency -from $reset_inputs 941
set_false_path -hold -from $reset_inputs

# Crossings between the packet and ODU clocks
# Gray pointers pass two-flop synchronizers, so their bits must arrive within one period of the faster clock; hold has no meaning.
set_max_delay -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_clocks clk_odu] 941
set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks clk_odu]
set_max_delay -ignore_clock_latency -from [get_clocks clk_odu] -to [get_clocks clk_pkt] 941
set_false_path -hold -from [get_clocks clk_odu] -to [get_clocks clk_pkt]

# Crossings between APB and the packet clock
# The request and acknowledge pass synchronizers and the address and data are held until the acknowledge, so one packet clock period bounds them; hold has no meaning.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_pkt] 941
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_pkt]
set_max_delay -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_clocks pclk] 941
set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks pclk]
