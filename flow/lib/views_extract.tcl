# Hand-off parasitics at the slow, typical and fast corners, extracted as sign-off extracts them

set database $::env(ODB)
set folder $::env(VIEWS)
set design $::env(DESIGN_NAME)
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach file [list $database $rules] {
  if { ![file readable $file] } {
    error "cannot read $file"
  }
}

read_db $database

# Hand-off netlist
# The flow's final netlist leaves out every cell without logic, the antenna diodes with the fill, but the SPEF names
# the diodes' pins, so a chip that reads that netlist with the SPEF loses the wire beyond each diode. The hand-off
# netlist keeps the diodes and leaves out only cells without signal pins (fill, decap, taps).
set removed {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] eq "CORE_ANTENNACELL" || [$master isBlock] } {
      continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni { POWER GROUND } } {
        set signal 1
        break
      }
    }
    if { !$signal } {
      lappend removed [$master getName]
    }
  }
}
set netlist $folder/$design.v
write_verilog -remove_cells $removed $netlist
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } {
    incr diodes
  }
}
set input [open $netlist r]
set written [regexp -all -line {^\s*sg13g2_antennanp\s} [read $input]]
close $input
if { $written != $diodes } {
  error "$netlist holds $written antenna diodes of the database's $diodes"
}
puts "Wrote $netlist with $diodes antenna diodes"

# The database holds a tenth of the kit's resistance on every via layer above Cont (Via1 2 ohm where the
# technology LEF gives 20), so each cut layer gets the LEF's figure per cut, as in sign-off.
set via_ohms { Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2 }
foreach { name ohms } $via_ohms {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

# One extraction with the kit's nominal rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
set raw $folder/$design.raw.spef
write_spef $raw

# Corners differ only in capacitance, which sign-off scales by 1.12 at the slow corner and 0.88 at the fast
# one through the unit line. Resistance is the same at every corner.
set scales { slow 1.12 typ 1 fast 0.88 }
set input [open $raw r]
set text [read $input]
close $input
set unit_lines [regexp -all -line {^\*C_UNIT 1 PF$} $text]
if { $unit_lines != 1 } {
  error "$raw has $unit_lines lines '*C_UNIT 1 PF', where one was expected"
}
foreach { corner scale } $scales {
  set output [open $folder/${design}_$corner.spef w]
  puts -nonewline $output [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
  close $output
  puts "Wrote ${design}_$corner.spef with capacitance scaled by $scale"
}
file delete $raw
