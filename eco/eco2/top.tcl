source $::env(FLOW_LIB)/setup.tcl
source [file join [file dirname [info script]] metal.tcl]

# START
# The routed and filled top of release 2.1, as its own flow rebuilt it
read_db $::env(ECO_START)
set block [ord::get_db_block]
index_registers
index_spares

# The first cell ahead of a pin that is not a buffer
proc logic_driver {net} {
  set iterm [driver $net]
  while {$iterm ne "NULL" && [is_buffer [$iterm getInst]]} {
    set iterm [driver [pin_net [$iterm getInst] A]]
  }
  if {$iterm eq "NULL"} {
    fail "[$net getName] has no logic driver"
  }
  return [$iterm getInst]
}

# The input pin of a cell whose net is a copy of the port's signal, and the other inputs
proc split_inputs {inst port} {
  set copies [port_copies $port]
  set from_port ""
  set others {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[lsearch -exact $copies [$iterm getNet]] >= 0} {
      set from_port [[$iterm getMTerm] getName]
    } else {
      lappend others [[$iterm getMTerm] getName]
    }
  }
  if {$from_port eq "" || [llength $others] != 1} {
    fail "[$inst getName] is not a two-input gate on $port"
  }
  list $from_port [lindex $others 0]
}

# A copy of an input port's signal, not the port's own net, with a load to spare and no
# wire above Metal3
proc port_signal {port} {
  foreach net [lrange [port_copies $port] 1 end] {
    if {[loads $net] < $::max_fanout && [llength [upper_layers_of $net]] == 0} {
      return $net
    }
  }
  fail "no copy of $port with a load to spare below Metal4"
}

# PSLVERR CONE
# Release 2.1 registers pslverr = psel & ~penable & error, with error the decode of an
# access to a domain in reset. The last gate is a NOR of penable and the NAND of psel
# and error.
set pslverr [register u_apb.pslverr]
set last_gate [logic_driver [pin_net $pslverr D]]
lassign [split_inputs $last_gate apb_penable] penable_pin nand_pin
set nand_net [pin_net $last_gate $nand_pin]
set nand_gate [logic_driver $nand_net]
split_inputs $nand_gate apb_psel
if {[[$last_gate getMaster] getName] ne "sg13g2_nor2_1" || ![string match sg13g2_nand2_* [[$nand_gate getMaster] getName]]} {
  fail "pslverr's cone is not NOR(penable, NAND(psel, error))"
}
puts "eco2: pslverr cone [$last_gate getName] ([[$last_gate getMaster] getName]) and [$nand_gate getName] ([[$nand_gate getMaster] getName])"

# ID SELECT
# A net equal to the ID register's select (paddr[11:2] zero), found by simulating the
# release's netlist over every value of the APB inputs
set channel [open $results/eco2_select.txt]
set select ""
foreach name [split [string trim [read $channel]] "\n"] {
  set net [find_net $name]
  if {[loads $net] < $max_fanout && [llength [upper_layers_of $net]] == 0} {
    set select $net
    break
  }
}
close $channel
if {$select eq ""} {
  fail "no ID select net with a load to spare below Metal4"
}
puts "eco2: ID select [$select getName], [loads $select] loads"
set pwrite [port_signal apb_pwrite]
set psel [port_signal apb_psel]

# WRITE TO ID
# The NAND's output is replaced by NOT(psel & (pwrite & select | error)):
#   mux2   pwrite & select, with A0 left on its tie
#   inv    psel & error, from the NAND
#   a21oi  NOT(psel & pwrite & select | psel & error)
set near [centre [list $last_gate $nand_gate [[driver $select] getInst] [[driver $pwrite] getInst] [[driver $psel] getInst]]]
set group [spare_group {sg13g2_mux2_1 sg13g2_inv_2 sg13g2_a21oi_1 sg13g2_buf_2} $near]
set write_and [take_spare $group sg13g2_mux2_1 "pwrite and the ID select"]
set error_and [take_spare $group sg13g2_inv_2 "psel and the domain error, from the NAND"]
set merge [take_spare $group sg13g2_a21oi_1 "NOT of psel and either error, into the NOR"]

set write_id [new_net eco2_write_id]
attach $write_and A1 $pwrite
attach $write_and S $select
attach $write_and X $write_id
set access_error [new_net eco2_access_error]
attach $error_and A $nand_net
attach $error_and Y $access_error
set error_n [new_net eco2_error_n]
attach $merge A1 $psel
attach $merge A2 $write_id
attach $merge B1 $access_error
attach $merge Y $error_n
attach $last_gate $nand_pin $error_n

# SHIFT HOLD
# In shift mode test_mode holds every domain running, so release 2.1's error term was
# constant and no path ran from apb_penable through the NOR. The write term opens that
# path, and on extracted wires it missed hold at the slow corner by 0.002 ns, since
# test_clk reaches pslverr 0.5 ns after the registers that the input delay counts
# from. A spare buffer goes ahead of the NOR's penable pin.
set penable_net [pin_net $last_gate $penable_pin]
set penable_delay [take_spare $group sg13g2_buf_2 "delays apb_penable into the NOR, for shift hold"]
attach $last_gate $penable_pin [new_net eco2_penable_delayed]
attach $penable_delay A $penable_net
attach $penable_delay X [pin_net $last_gate $penable_pin]

finish_edit
