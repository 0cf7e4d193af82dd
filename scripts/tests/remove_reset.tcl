#!/usr/bin/env tclsh
# RTL copy with one reset removed
#
# Usage: tclsh remove_reset.tcl RTL_FOLDER OUTPUT_FOLDER [SIGNAL]

if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: remove_reset.tcl RTL_FOLDER OUTPUT_FOLDER \[SIGNAL\]"
    exit 2
}
lassign $argv input output signal
if {$signal eq ""} {
    set signal eig_valid
}
file delete -force $output
file mkdir $output

set changed ""
foreach path [lsort [glob -nocomplain [file join $input *.sv]]] {
    set file [open $path r]
    set text [read $file]
    close $file
    if {$changed eq "" && [regexp -indices "\\m${signal}\\s*<=\[^;\]*;" $text assignment]} {
        set head [string range $text 0 [lindex $assignment 0]]
        set start [string last always_ff $head]
        if {$start >= 0} {
            set block [string range $text $start [lindex $assignment 1]]
            if {[regsub -all {\mrst\M} $block "1'b0" block]} {
                set text [string replace $text $start [lindex $assignment 1] $block]
                set changed [file tail $path]
            }
        }
    }
    set file [open [file join $output [file tail $path]] w]
    puts -nonewline $file $text
    close $file
}
if {$changed eq ""} {
    puts stderr "remove_reset: no always_ff block with a reset assigns $signal in $input"
    exit 1
}
puts "remove_reset: reset of $signal removed in $output/$changed"
