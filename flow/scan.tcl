source flow/common.tcl
open_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# A register joins the chains when its clock comes through a test mux,
# across buffers and clock gates. The muxes' own select registers and the
# divider run on the raw clocks and stay out.
proc behind_test_mux {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match $::env(SCAN_TEST_MUXES) [$driver getName]]} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {[regexp {__(clkbuf|buf|clkinv|inv|sdlclkp|dlclkp)_} $master]} {
      set input [$driver findITerm [expr {[regexp {clkp_} $master] ? "CLK" : "A"}]]
      set net [$input getNet]
      if {$net eq "NULL"} {
        return 0
      }
      continue
    }
    return 0
  }
  return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+_\d+)$} $master -> enable flop]} continue
  set clock [$inst findITerm [expr {[regexp {dfrtn|dfbbn} $flop] ? "CLK_N" : "CLK"}]]
  if {![behind_test_mux [$clock getNet]]} {
    lappend kept [$inst getName]
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__[expr {$enable eq "e" ? "se" : "s"}]$flop]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }

  # Same name and nets. Until the chains are stitched the scan input reads the
  # register's own output, so that no input is left open and untimed.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [dict get $nets [expr {[dict exists $nets Q] ? "Q" : "Q_N"}]]
  incr swapped
}
utl::info FLW 1 "scan: $swapped registers swapped, [llength $kept] on raw clocks kept: [lsort $kept]"
if {$swapped == 0} {
  error "scan: no register found behind a test mux"
}

save_stage 2_scan
