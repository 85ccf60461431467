# Corners and analysis settings of the hand-off views, and the header line of each generated file

# The views need the sign-off constraints with scan_en and test_mode held, not the flow's free ones.
if { [info exists ::env(FLOW_SCAN_FREE)] } {
  error "FLOW_SCAN_FREE is set, so the SDC would leave scan_en and test_mode free"
}

# Standard cells and SRAMs at each corner. The kit's SRAM views are characterized at -55 C for the fast
# corner, where the cells are at -40 C.
set ::view_corners {
  slow { cells slow_1p08V_125C macros slow_1p08V_125C }
  typ { cells typ_1p20V_25C macros typ_1p20V_25C }
  fast { cells fast_1p32V_m40C macros fast_1p32V_m55C }
}

# Liberty files of one corner: the platform's standard cells and the kit's view of every macro in the loaded
# database
proc corner_libraries { corner } {
  if { ![dict exists $::view_corners $corner] } {
    error "no corner $corner; the corners are [dict keys $::view_corners]"
  }
  set names [dict get $::view_corners $corner]
  set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $names cells].lib]

  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      dict set masters [[$inst getMaster] getName] 1
    }
  }
  foreach master [dict keys $masters] {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $names macros].lib
  }

  foreach library $libraries {
    if { ![file readable $library] } {
      error "cannot read $library"
    }
  }
  return $libraries
}

# Sign-off's analysis settings
proc analysis_settings {} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# Fails unless the corner's SPEF annotates every driver's net in full in this session. A netlist without a cell that
# the SPEF names leaves that cell's nets partly annotated, with the wire to their other loads missing: run 1e9a9dd's
# narrow netlist without its antenna diodes lost the wire to the next cell on 41 nets, ahb_hrdata[22]'s among them.
proc require_full_annotation { spef } {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
       || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
    error "report_parasitic_annotation gave no counts for $spef:\n$text"
  }
  if { $partial > 0 } {
    error "$spef leaves $partial drivers partly annotated in this session"
  }
  puts "$spef: every annotated driver in full ($unannotated drivers without parasitics)"
}

# Puts a comment line at the head of a generated file
proc stamp_file { path opening closing text } {
  set input [open $path r]
  set body [read $input]
  close $input
  set output [open $path w]
  puts $output [string trim "$opening $text $closing"]
  puts -nonewline $output $body
  close $output
}
