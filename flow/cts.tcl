source $::env(SCRIPTS_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/6_detail_place.odb
source $::env(SCRIPTS_DIR)/constraints.tcl
set_dont_use $::env(PLACE_DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)

# The platform estimates clock wires at 51 ohm/um, the mean of all layers. The tree runs on
# M5 and above, so M5 is the closer estimate.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}
proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
    && [[$iterm getMTerm] getSigType] eq "CLOCK"}
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# PORT BUFFERS
# Every port that switches meets a buffer and nothing else, so that the registers and logic
# behind it see the drive and load of one cell. Clock inputs and the ports under case analysis
# are left out.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
detailed_placement

# Later repair may fold a port buffer into buffering of its own, as it did with rst_n, so each
# net between a port and its buffer is kept as it is. A port that placement repair had already
# buffered keeps that buffer.
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr port_nets
  }
}
puts "port nets kept: $port_nets"

# SRAM CLOCK PINS
# The tree builder gives bare macro clock pins a tree of their own, clocked well before the
# registers that talk to them, and an SRAM clock pin loads as much as about fifty flops. Each
# pin therefore gets a buffer of its own beside it, which the tree builder balances as a branch
# of the register tree.
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set pin [$iterm getBBox]
    set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins [list "[$inst getName]/[[$iterm getMTerm] getName]"] \
      -location [list $x $y] -buffer_name sram_clkbuf -net_name sram_clknet
    incr macro_pins
  }
}
if {$macro_pins != 10} {
  error "found $macro_pins SRAM clock pins, expected 10"
}

# GATED BRANCHES
# The tree builder leaves a gate that drives one cluster of registers without a buffer, so
# each such gate gets one here, which the tree builder then balances with the rest. A gate
# that also drives other gates carries a trunk, which the tree builder buffers anyway, and a
# buffer of ours there only adds a level to every sink below it.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [output_net $inst]
  set registers 0
  set gates 0
  foreach iterm [$net getITerms] {
    if {[is_register_clock $iterm]} {
      incr registers
    } elseif {[$iterm getIoType] eq "INPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {$registers > 0 && $gates == 0} {
    insert_buffer -net [$net getName] -buffer_cell $::env(CTS_GATE_BUFFER) \
      -buffer_name gate_clkbuf -net_name gate_clknet
    incr gate_buffers
  }
}
puts "buffers after clock gates: $gate_buffers"

# TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none

# TRUNK
# The nets of the first levels from each clock port, short of the leaves, are the trunk. They
# route on the upper layers that set_routing_layers -clock gives, wide and at double spacing.
set trunk_layers [string map {- :} $::env(CTS_TRUNK_LAYERS)]
create_ndr -name clock_trunk -width "$trunk_layers $::env(CTS_TRUNK_WIDTH)" -spacing "$trunk_layers *2"
set trunk {}
foreach clock_port {clk cfg_clk} {
  set level [list [[$block findBTerm $clock_port] getNet]]
  for {set depth 0} {$depth <= $::env(CTS_TRUNK_LEVELS)} {incr depth} {
    set next {}
    foreach net $level {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[is_tree_cell [$iterm getInst]]} {
          lappend next [output_net [$iterm getInst]]
        } elseif {[is_register_clock $iterm] || [[[$iterm getInst] getMaster] isBlock]} {
          set leaf 1
        }
      }
      if {!$leaf} {
        lappend trunk $net
      }
    }
    set level $next
  }
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk nets: [lmap net $trunk {$net getName}]"

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean clock arrival once the tree is built, so the constraints
# are read again. The platform's wire values come back with them.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/constraints.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# REPAIR
# Setup is repaired at the slow corner, hold at both with a margin for routing.
estimate_parasitics -placement
with_test_ports_free repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
source $::env(SCRIPTS_DIR)/report.tcl
foreach clock {clk cfg_clk} {
  report_clock_latency -clock $clock -scene slow -digits 1
}

# The clk tree should first branch near the middle of the die.
set net [[$block findBTerm clk] getNet]
set branch NULL
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![is_tree_cell [lindex $loads 0]]} break
  set branch [lindex $loads 0]
  set net [output_net $branch]
}
set die [$block getDieArea]
set box [$branch getBBox]
set offset [expr {abs([$box xMin] - ([$die xMin] + [$die xMax]) / 2) + abs([$box yMin] - ([$die yMin] + [$die yMax]) / 2)}]

# The scan enable reaches every scan flop through the buffer tree that placement built.
set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
stage_report 7_cts [concat [clock_figures] [list clk_branch_offset_um [um $offset] scan_en_port_loads $scan_enable_loads]]

write_db $::env(RESULTS_DIR)/7_cts.odb
write_def $::env(RESULTS_DIR)/7_cts.def
