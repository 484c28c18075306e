# Supply pins of cells added since the grid

# global_connect skips cells marked do-not-touch, so lift the mark from the kept cells while it runs.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
