# a copy of a placed layout with the met5 straps of vssd1 taken off, for the IR estimate
read_db $::env(BAD_DB)
set block [ord::get_db_block]
set removed 0
foreach swire [[$block findNet vssd1] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} { odb::dbSBox_destroy $box; incr removed }
    }
}
puts "ir strapless: $removed met5 shapes of vssd1 taken off"
write_db $::env(BAD_OUT)
