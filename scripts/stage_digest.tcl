# Digest of a stage database, for comparing two runs of the flow
#
# Writes one line a part of the database: the placed cells, the nets with their wires, the
# supply wires, the global-route guides and the pin access points, each as the MD5 of its text.
# Two runs of one commit that give the same lines built the same database. The pin access
# indexes (the router's numbering of cell classes) are kept apart from the points themselves.

set database $::env(CHECK_DATABASE)
set out_dir $::env(DIGEST_DIR)
file mkdir $out_dir
puts "stage_digest: reading $database"
read_db $database
set block [ord::get_db_block]

# DEF sections
write_def $out_dir/stage.def
set in [open $out_dir/stage.def r]
set section ""
foreach name {COMPONENTS PINS NETS SPECIALNETS} { set channel($name) [open $out_dir/$name.txt w] }
while {[gets $in line] >= 0} {
  if {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS) } $line - name]} { set section $name; continue }
  if {[regexp {^END (COMPONENTS|PINS|NETS|SPECIALNETS)} $line]} { set section ""; continue }
  if {$section ne ""} { puts $channel($section) $line }
}
close $in
foreach name {COMPONENTS PINS NETS SPECIALNETS} { close $channel($name) }

# Guides and access points
set channel(GUIDES) [open $out_dir/GUIDES.txt w]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $channel(GUIDES) "[$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $channel(GUIDES)
set channel(ACCESS_POINTS) [open $out_dir/ACCESS_POINTS.txt w]
set channel(ACCESS_INDEXES) [open $out_dir/ACCESS_INDEXES.txt w]
foreach inst [$block getInsts] {
  puts $channel(ACCESS_INDEXES) "[$inst getName] [$inst getPinAccessIdx]"
  foreach term [$inst getITerms] {
    set points {}
    foreach point [$term getPrefAccessPoints] { lappend points "[$point getPoint] [[$point getLayer] getName]" }
    if {[llength $points]} { puts $channel(ACCESS_POINTS) "[$inst getName]/[[$term getMTerm] getName] $points" }
  }
}
close $channel(ACCESS_POINTS)
close $channel(ACCESS_INDEXES)

set digest [open $out_dir/digest.txt w]
foreach name {COMPONENTS PINS NETS SPECIALNETS GUIDES ACCESS_POINTS ACCESS_INDEXES} {
  set sum [lindex [exec md5sum $out_dir/$name.txt] 0]
  set lines [lindex [exec wc -l $out_dir/$name.txt] 0]
  puts $digest [format "%-15s %s %9d lines" $name $sum $lines]
}
close $digest
file delete $out_dir/stage.def
puts "stage_digest: wrote $out_dir/digest.txt"
