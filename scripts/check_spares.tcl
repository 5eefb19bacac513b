# Spare-cell check on a final database
# Usage: openroad -exit -no_init scripts/check_spares.tcl, from the project's root, with DATABASE naming the .odb,
# RULES the Tcl file that gives the spare figures (spare_clusters, spare_kit, spare_distance), CHAINS, when set, the
# scan stage's chain report, REPORT, when set, a CSV file to write with every spare, SPARES_USED, when set, the table
# of spares that a metal change uses, and CASE, when set, a Tcl file that edits the database (or spare_table, the
# table's rows) first.
# The floorplan check holds the same rules on the placed database; this one reads a filled database, whose fill it
# leaves out.

set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc finish {} {
  foreach failure [lrange $::failures 0 29] {
    puts "FAIL $failure"
  }
  if {[llength $::failures]} {
    puts "spares: [llength $::failures] findings"
    puts "spares: FAIL"
    exit 1
  }
  puts "spares: PASS"
  exit 0
}

foreach name {DATABASE RULES} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no readable file in $name"
    finish
  }
}
set spare_clusters ""
set spare_kit ""
set spare_distance ""
source $::env(RULES)
if {$spare_clusters eq "" || $spare_kit eq "" || $spare_distance eq ""} {
  fail "$::env(RULES) does not give spare_clusters, spare_kit and spare_distance"
  finish
}
source scripts/spare_rules.tcl

# Read the table of spares in use
set spare_table {}
set table_given [expr {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""}]
if {$table_given} {
  puts "spares: reading the spares in use from $::env(SPARES_USED)"
  set spare_table [read_spare_table $::env(SPARES_USED)]
  if {[llength $::failures]} {
    finish
  }
  puts "spares: [llength $spare_table] spares listed"
}

puts "spares: reading $::env(DATABASE)"
read_db $::env(DATABASE)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "spares: applying $::env(CASE)"
  source $::env(CASE)
}
set block [ord::get_db_block]

# Every flop on a chain, from the scan stage's report
set chain_names {}
if {[info exists ::env(CHAINS)] && $::env(CHAINS) ne ""} {
  if {![file readable $::env(CHAINS)]} {
    fail "chain report $::env(CHAINS) not readable"
    finish
  }
  set file [open $::env(CHAINS)]
  set listed 0
  foreach line [split [read $file] \n] {
    if {[regexp {^\d+ \d+ (\S+)$} $line -> name]} {
      dict set chain_names [string map {\\ {}} $name] 1
      incr listed
    }
  }
  close $file
  if {$listed == 0} {
    fail "chain report $::env(CHAINS) lists no flop"
  }
  puts "spares: $listed chain flops read from $::env(CHAINS)"
}

# Hold the table first, so that its findings lead the list
if {$table_given} {
  check_used_spares $block $spare_table
}
set in_use [spare_table_functions $spare_table]
set figures [check_spare_rules $block $spare_clusters $spare_kit $spare_distance $chain_names $in_use]

# The spare report: instance, cell, cluster, region, x and y of the cell's origin in um, and orientation
# With a table, each spare also says whether it is in use, and its function.
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set file [open $::env(REPORT) w]
  if {$table_given} {
    puts $file "# Spare cells of the final database [file tail $::env(DATABASE)], with their use from\
      [file tail $::env(SPARES_USED)], written by scripts/check_spares.tcl"
    puts $file "instance,cell,cluster,region,x_um,y_um,orientation,used,function"
  } else {
    puts $file "# Spare cells of the final database [file tail $::env(DATABASE)], written by scripts/check_spares.tcl"
    puts $file "instance,cell,cluster,region,x_um,y_um,orientation"
  }
  set rows {}
  foreach inst [$block getInsts] {
    set cluster [spare_cluster_of [$inst getName]]
    if {$cluster ne ""} {
      regexp {^spare_(\w+)_c\d+$} $cluster -> region
      lassign [$inst getLocation] x y
      set row [format "%s,%s,%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] $cluster $region \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
      if {$table_given && [dict exists $in_use [$inst getName]]} {
        append row ",yes,[spare_csv_field [dict get $in_use [$inst getName]]]"
      } elseif {$table_given} {
        append row ",no,"
      }
      lappend rows $row
    }
  }
  puts $file [join [lsort $rows] \n]
  close $file
  puts "spares: [llength $rows] spares written to $::env(REPORT)"
}
finish
