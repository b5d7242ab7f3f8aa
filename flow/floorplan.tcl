# Scan flops in place of every flip-flop

# OpenROAD's scan_replace picks the two-output scan flops (sdfrbp for
# dfrtp) and ignores set_dont_use, so the swap is done here: each flop is
# rebuilt as its scan twin, sky130_fd_sc_hd__s<name>, with the same name and
# connections. SCE goes to scan_en now; SCD is joined by the stitching after
# global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kinds {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name -> plain]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s$plain]
  if {$twin eq "NULL"} {
    utl::error FLW 920 "No scan twin for [$inst getName] ($name)."
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  dict incr kinds [$twin getName]
  incr swapped
}
dict for {kind count} $kinds {
  utl::info FLW 921 "$count x $kind"
}
utl::info FLW 922 "Replaced $swapped flip-flops by scan flops."

# Scan outputs
#
# The RTL ties scan_out low until the chains exist, and synthesis may have
# put a buffer between tie and port. Tie and buffer are taken off here,
# before port buffering, and the stitching connects the ports.
proc rdc::strip_tie {scan_out} {
  set net [$scan_out getNet]
  $scan_out disconnect
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] || [llength [$net getBTerms]]} return
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    set driver [[lindex $drivers 0] getInst]
    set master [[$driver getMaster] getName]
    set next "NULL"
    if {[regexp {__buf_[0-9]+$} $master]} {
      set next [[$driver findITerm A] getNet]
    } elseif {$master ne "sky130_fd_sc_hd__conb_1"} {
      utl::error FLW 923 "[$scan_out getName] is driven by [$driver getName] ($master), not a tie."
    }
    set used [lmap iterm [$driver getITerms] { expr {[$iterm getNet] ni [list NULL $net] && [[$iterm getMTerm] getSigType] eq "SIGNAL" ? $iterm : [continue]} }]
    if {$master eq "sky130_fd_sc_hd__conb_1" && [llength $used]} {
      [$driver findITerm LO] disconnect
    } else {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

foreach term [$block getBTerms] {
  if {[string match {scan_out*} [$term getName]] && [$term getNet] ne "NULL"} {
    rdc::strip_tie $term
  }
}
