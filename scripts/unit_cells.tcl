yosys -import

set output [open $::env(UNIT_CELLS_AREAS) w]

# macros first, so that they can be told from the standard cells
set macros {}
foreach library $::env(ADDITIONAL_LIBS) {
  set before [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"]
  read_liberty -lib $library
  foreach module [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"] {
    if {$module ni $before} {
      puts $output "macro $module"
      lappend macros $module
    }
  }
}

foreach library $::env(LIB_FILES) {
  if {$library ni $::env(ADDITIONAL_LIBS)} {
    read_liberty -lib $library
  }
}

# standard cell areas as the liberty gives them
foreach module [split [string trim [tee -q -s result.string select -list-mod =A:area]] "\n"] {
  if {$module ni $macros} {
    puts $output "area $module [rtlil::get_attr -mod -string $module area]"
  }
}
close $output

read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
hierarchy -check -top $::env(DESIGN_NAME)
tee -q -o $::env(UNIT_CELLS_STAT) stat -json
