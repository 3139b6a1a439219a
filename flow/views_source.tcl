# The database that the views are written from, its Liberty views and its extraction rules
#
# The frozen design's views come from the repair ECO's database on the kit's Liberty and rules. The kit update
# ECO's views name its database (VIEWS_DATABASE), the folder of its updated Liberty views (VIEWS_LIBERTY_DIR),
# which stand in for the kit's file of the same name, and its updated extraction rules (VIEWS_RCX_RULES).

set views_database [file normalize \
  [expr {[info exists ::env(VIEWS_DATABASE)] ? $::env(VIEWS_DATABASE) : "$build_dir/11_eco.odb"}]]
set views_rcx_rules [expr {[info exists ::env(VIEWS_RCX_RULES)] ? [file normalize $::env(VIEWS_RCX_RULES)] : $kit_rcx_rules}]
set views_liberty_dir [expr {[info exists ::env(VIEWS_LIBERTY_DIR)] ? [file normalize $::env(VIEWS_LIBERTY_DIR)] : ""}]
foreach file [list $views_database $views_rcx_rules] {
  if {![file exists $file]} {
    error "views: $file is missing"
  }
}

# Liberty files of a corner, each from the updated folder where it holds one
proc views_liberty {corner} {
  set files {}
  foreach file [kit_liberty $corner] {
    set view $::views_liberty_dir/[file tail $file]
    lappend files [expr {$::views_liberty_dir ne "" && [file exists $view] ? $view : $file}]
  }
  return $files
}
puts "views: database $views_database, extraction rules $views_rcx_rules"
