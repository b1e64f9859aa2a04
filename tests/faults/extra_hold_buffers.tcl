# deliberate test bug: 120 extra hold buffers hang on the in_data[0] port net of the final database
set build build/mmse
if {[info exists env(MMSE_BUILD)]} {
    set build $env(MMSE_BUILD)
}
set database $build/final.odb
if {![file exists $database]} {
    puts "fault not planted: no $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set net [[$block findBTerm {in_data[0]}] getNet]
if {$net eq "NULL" || $master eq "NULL"} {
    puts "fault not planted: no in_data\[0\] net or no buffer cell"
    exit 1
}
set pin [lindex [[$block findBTerm {in_data[0]}] getBPins] 0]
set box [$pin getBBox]
for {set i 0} {$i < 120} {incr i} {
    set inst [odb::dbInst_create $block $master hold[expr {900000 + $i}]]
    [$inst findITerm A] connect $net
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
}

# The damaged copy replaces the database by a rename, so a linked or
# hard-linked original is never written through.
write_db $database.fault
file rename -force $database.fault $database
puts "planted 120 hold buffers on in_data\[0\]"
