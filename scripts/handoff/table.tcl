# Lines of a reStructuredText simple table, each column as wide as its widest entry
proc rst_table {header rows} {
    set widths [lmap column $header {string length $column}]
    foreach row $rows {
        set index 0
        foreach value $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set format [join [lmap width $widths {format "%%-%ds" $width}] "  "]
    set lines [list $rule [string trimright [format $format {*}$header]] $rule]
    foreach row $rows {
        lappend lines [string trimright [format $format {*}$row]]
    }
    lappend lines $rule ""
    return $lines
}
