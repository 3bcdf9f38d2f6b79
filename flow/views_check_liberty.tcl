# A Liberty view read on its own, with the name and pin count of its cell on a line that starts with CELL

read_liberty $::env(VIEWS_LIBERTY)
set cells [get_lib_cells */skiathos_ssa]
if {[llength $cells] != 1} {
  error "no cell skiathos_ssa in $::env(VIEWS_LIBERTY)"
}
puts "CELL [get_full_name $cells] [llength [get_lib_pins -of_objects $cells]]"
