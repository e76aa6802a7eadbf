# Detailed route of an incremental stage (clock trim, ECO) that ends on a pin without an
# access point (DRT-1231), which can come on a net that the stage did not touch.
#
# The router's retry in the same session began with the failed run's markers and went far
# above the first run: on the top of commit 15a0f72 the first trim's retry began its first
# iteration at 6,510 violations where the first run had had 138, and the first ECO's stood
# at 759 from its 4th iteration to its 55th. So the stage writes the pin's net to a file
# and exits with code 3; make runs it again from its source database (ROUTE_ATTEMPT counts
# the runs), and the new run removes that net's wires with its own before it routes.

proc access_file {stage} {
  global build_dir
  return $build_dir/reports/$stage.access_nets
}

# The nets that earlier runs of this stage named, as a dict of name and net. The first run
# starts the list anew.
proc access_nets {stage} {
  set file [access_file $stage]
  set attempt [expr {[info exists ::env(ROUTE_ATTEMPT)] ? $::env(ROUTE_ATTEMPT) : 1}]
  if {$attempt == 1} {
    file delete $file
    return {}
  }
  if {![file exists $file]} {
    error "route attempt $attempt of $stage, but no earlier run left $file"
  }
  set channel [open $file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$file names $name, which is no net of the database"
    }
    dict set nets $name $net
  }
  puts "route access: run $attempt of $stage, [dict size $nets] nets from earlier runs are routed again: [dict keys $nets]"
  return $nets
}

# detailed_route with its arguments; on DRT-1231 the pin's net goes to the stage's file and
# the session ends with code 3
proc detailed_route_or_exit {stage args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {Pin (\S+) does not have access point} $log line pin]} {
    error "detailed route failed: $message"
  }
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on $pin, which has no access point"
  }
  set name [[$iterm getNet] getName]
  set channel [open [access_file $stage] a]
  puts $channel $name
  close $channel
  puts "route access: $pin has no access point; $name is routed again in the next run"
  exit 3
}
