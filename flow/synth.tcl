# ==============================================================
# synth.tcl  Yosys mapping with clock gates and kept flop names
# ==============================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# --------------------------------------------------------------
# Generic synthesis, flat
# --------------------------------------------------------------

synth -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# A register that drives an output port would take the port's name. The
# slang front end names each register cell after its variable, so the
# name is noted here while the cells are still whole words.
set port_registers {}
foreach port [tee -q -s result.string select -list o:*] {
  set drivers [split [string trim [tee -q -s result.string select -list $port %ci*:+\[Q\] t:\$*dff* %i]] "\n"]
  if {[llength $drivers] == 1 && [regexp {\$flatten\\(.*)\$driver\$(.*)$} [lindex $drivers 0] -> scope register]} {
    dict set port_registers [lindex [split $port /] end] $scope$register
  }
}

synth -top $::env(DESIGN_NAME) -run fine:
chformal -remove
delete t:\$print
opt -purge

# --------------------------------------------------------------
# Register names
# --------------------------------------------------------------

splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

yosys cd $::env(DESIGN_NAME)
dict for {port register} $port_registers {
  foreach cell [tee -q -s result.string select -list c:${port}*_reg] {
    set cell [lindex [split $cell /] end]
    if {[regexp [format {^%s(\[[0-9]+\])?_reg$} $port] $cell -> bit]} {
      yosys rename $cell $register${bit}_reg
    }
  }
}
yosys cd

# --------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------

# Registers that share an enable get one sg13g2_slgcp_1 each. Yosys ties
# the test enable low, so it is moved to scan_en to keep shift running.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(SYNTH_GATING_MIN_FLOPS)
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:sg13g2_slgcp_1 c:\$auto\$clockgate* %i] {
  connect -port [lindex [split $gate /] end] SCE scan_en
}
yosys cd
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:sg13g2_slgcp_1

# --------------------------------------------------------------
# Technology mapping
# --------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# --------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
