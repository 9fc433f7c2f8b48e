# listed nets routed again, with new global routes
# not run by the build: the route stage of release 1.4 (commit e53e9cf) ran it after the route repair
read_db $::env(REROUTE_ODB_IN)
set block [ord::get_db_block]

set file [open $::env(REROUTE_NETS) r]
set names [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file

if {[llength $names] > 0} {
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 20 "drc reroute: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REROUTE_REPORT) -verbose 0
} else {
  set out [open $::env(REROUTE_REPORT) w]
  close $out
}
puts "drc reroute: [llength $names] nets routed again"
write_db $::env(REROUTE_ODB_OUT)
