#!/usr/bin/env tclsh
# LEF abstract against the final DEF
#
# Usage: tclsh scripts/check_lef.tcl --lef FILE --def FILE --tech-lef FILE [--supply-layer LAYER]
#
# Compares the outline, the signal pins (name, direction, layer, edge and shape), the supply pins
# with the top straps of the power grid, and the obstructions of every routing layer up to the top
# straps, which must cover the whole outline.

proc usage {message} {
    puts "FAIL check_lef: $message"
    puts "usage: check_lef.tcl --lef FILE --def FILE --tech-lef FILE \[--supply-layer LAYER\]"
    exit 1
}

proc stop {message} {
    puts "FAIL check_lef: $message"
    exit 1
}

# Options
set options [dict create lef "" def "" tech-lef "" supply-layer M9]
if {[llength $argv] % 2} {
    usage "option [lindex $argv end] has no value"
}
foreach {key value} $argv {
    set name [string range $key 2 end]
    if {![string match --* $key] || ![dict exists $options $name]} {
        usage "unknown option $key"
    }
    dict set options $name $value
}
foreach key {lef def tech-lef} {
    set path [dict get $options $key]
    if {$path eq ""} {
        usage "--$key is missing"
    }
    if {![file readable $path]} {
        usage "$key $path does not exist"
    }
}

# Tokens of a LEF file, without comments
proc lef_tokens {path} {
    set tokens {}
    set file [open $path r]
    while {[gets $file line] >= 0} {
        regsub {#.*$} $line {} line
        lappend tokens {*}[regexp -all -inline {\S+} $line]
    }
    close $file
    return $tokens
}

# Routing layers of the technology LEF, bottom up
proc routing_layers {path} {
    set tokens [lef_tokens $path]
    set layers {}
    set count [llength $tokens]
    for {set i 0} {$i < $count} {incr i} {
        if {[lindex $tokens $i] eq "LAYER" && [lindex $tokens $i+2] eq "TYPE" && [lindex $tokens $i+3] eq "ROUTING"} {
            lappend layers [lindex $tokens $i+1]
        }
    }
    return $layers
}

# Micrometres to database units
proc dbu {value} {
    if {![string is double -strict $value]} {
        stop "LEF coordinate '$value' is not a number"
    }
    return [expr {round($value * $::units)}]
}

# One macro of a LEF abstract: size, origin, pins and obstructions, in database units
proc read_macro {path} {
    set tokens [lef_tokens $path]
    set count [llength $tokens]
    set start [lsearch -exact $tokens MACRO]
    if {$start < 0} {
        stop "$path has no MACRO"
    }
    set macro [dict create name [lindex $tokens $start+1] origin {0 0} pins {}]
    set obstructions {}
    set i [expr {$start + 2}]
    while {$i < $count} {
        set word [lindex $tokens $i]
        switch -- $word {
            SIZE {
                dict set macro size [list [dbu [lindex $tokens $i+1]] [dbu [lindex $tokens $i+3]]]
                incr i 5
            }
            ORIGIN {
                dict set macro origin [list [dbu [lindex $tokens $i+1]] [dbu [lindex $tokens $i+2]]]
                incr i 4
            }
            CLASS - FOREIGN - SYMMETRY - SITE {
                while {[lindex $tokens $i] ne ";"} { incr i }
                incr i
            }
            PIN {
                set name [lindex $tokens $i+1]
                set pin [dict create direction "" use SIGNAL shapes {}]
                incr i 2
                while {!([lindex $tokens $i] eq "END" && [lindex $tokens $i+1] eq $name)} {
                    if {$i >= $count} {
                        stop "pin $name in $path has no END"
                    }
                    switch -- [lindex $tokens $i] {
                        DIRECTION { dict set pin direction [lindex $tokens $i+1]; incr i 3 }
                        USE { dict set pin use [lindex $tokens $i+1]; incr i 3 }
                        SHAPE { incr i 3 }
                        PORT { incr i }
                        END { incr i }
                        LAYER { set layer [lindex $tokens $i+1]; incr i 3 }
                        RECT {
                            dict lappend pin shapes [list $layer {*}[lmap value [lrange $tokens $i+1 $i+4] {dbu $value}]]
                            incr i 6
                        }
                        default { stop "unparsed LEF word '[lindex $tokens $i]' in pin $name" }
                    }
                }
                dict set macro pins $name $pin
                incr i 2
            }
            OBS {
                incr i
                while {[lindex $tokens $i] ne "END"} {
                    switch -- [lindex $tokens $i] {
                        LAYER { set layer [lindex $tokens $i+1]; incr i 3 }
                        RECT {
                            dict lappend obstructions $layer [lmap value [lrange $tokens $i+1 $i+4] {dbu $value}]
                            incr i 6
                        }
                        default { stop "unparsed LEF word '[lindex $tokens $i]' in the obstructions" }
                    }
                }
                incr i
            }
            END {
                break
            }
            default {
                stop "unparsed LEF word '$word' in macro [dict get $macro name]"
            }
        }
    }
    if {![dict exists $macro size]} {
        stop "macro [dict get $macro name] has no SIZE"
    }
    dict set macro obstructions $obstructions
    return $macro
}

# Statements of one DEF section, each a list of tokens up to its semicolon
proc def_section {file name} {
    set statements {}
    set statement {}
    while {[gets $file line] >= 0} {
        if {[regexp "^END $name\\s*$" $line]} {
            return $statements
        }
        foreach token [regexp -all -inline {\S+} $line] {
            if {$token eq ";"} {
                lappend statements $statement
                set statement {}
            } else {
                lappend statement $token
            }
        }
    }
    stop "DEF section $name has no END"
}

# A shape placed at a location; only unturned placement occurs in this flow
proc placed {shape x y orient} {
    if {$orient ne "N"} {
        stop "DEF pin placement $orient is not handled"
    }
    lassign $shape layer x1 y1 x2 y2
    return [list $layer [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]]
}

# One DEF pin: net, direction, use and its placed shapes
proc def_pin {statement} {
    set name [lindex $statement 1]
    set pin [dict create direction "" use SIGNAL special 0 shapes {}]
    set shapes {}
    set count [llength $statement]
    set i 2
    while {$i < $count} {
        set word [lindex $statement $i]
        if {$word eq "+"} {
            incr i
            continue
        }
        switch -- $word {
            NET { incr i 2 }
            SPECIAL { dict set pin special 1; incr i }
            DIRECTION { dict set pin direction [lindex $statement $i+1]; incr i 2 }
            USE { dict set pin use [lindex $statement $i+1]; incr i 2 }
            PORT { set shapes {}; incr i }
            LAYER {
                lassign [lrange $statement $i+1 $i+9] layer open1 x1 y1 close1 open2 x2 y2 close2
                if {$open1 ne "(" || $close2 ne ")"} {
                    stop "unparsed DEF pin shape of $name: [lrange $statement $i $i+9]"
                }
                lappend shapes [list $layer $x1 $y1 $x2 $y2]
                incr i 10
            }
            PLACED - FIXED - COVER {
                lassign [lrange $statement $i+1 $i+5] open x y close orient
                foreach shape $shapes {
                    dict lappend pin shapes [placed $shape $x $y $orient]
                }
                incr i 6
            }
            default { stop "unparsed DEF word '$word' in pin $name" }
        }
    }
    return [list $name $pin]
}

# Wires of one special net as {layer x1 y1 x2 y2}; vias are left out
proc special_wires {statement} {
    set wires {}
    set count [llength $statement]
    set i 0
    while {$i < $count} {
        set word [lindex $statement $i]
        if {$word ni {ROUTED NEW FIXED COVER SHIELD}} {
            incr i
            continue
        }
        set layer [lindex $statement $i+1]
        set width [lindex $statement $i+2]
        incr i 3
        set points {}
        while {$i < $count && [lindex $statement $i] ni {NEW + ROUTED FIXED COVER}} {
            if {[lindex $statement $i] eq "("} {
                lassign [lrange $statement $i+1 $i+3] x y close
                if {$close ne ")"} {
                    stop "unparsed DEF special wire point [lrange $statement $i $i+4]"
                }
                if {$x eq "*"} { set x [lindex $points end-1] }
                if {$y eq "*"} { set y [lindex $points end] }
                lappend points $x $y
                incr i 4
            } else {
                incr i
            }
        }
        # Shape and mask attributes come between the width and the points
        while {$i < $count && [lindex $statement $i] eq "+" && [lindex $statement $i+1] in {SHAPE MASK STYLE}} {
            incr i 3
            while {$i < $count && [lindex $statement $i] eq "("} {
                lassign [lrange $statement $i+1 $i+3] x y close
                if {$x eq "*"} { set x [lindex $points end-1] }
                if {$y eq "*"} { set y [lindex $points end] }
                lappend points $x $y
                incr i 4
            }
            while {$i < $count && [lindex $statement $i] ni {NEW + ROUTED FIXED COVER}} {
                incr i
            }
        }
        if {$width == 0 || [llength $points] < 4} {
            continue
        }
        set half [expr {$width / 2}]
        foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
            if {$x1 == $x2} {
                lappend wires [list $layer [expr {$x1 - $half}] [expr {min($y1, $y2)}] [expr {$x1 + $half}] [expr {max($y1, $y2)}]]
            } elseif {$y1 == $y2} {
                lappend wires [list $layer [expr {min($x1, $x2)}] [expr {$y1 - $half}] [expr {max($x1, $x2)}] [expr {$y1 + $half}]]
            } else {
                stop "DEF special wire on $layer is not straight: ($x1 $y1) ($x2 $y2)"
            }
        }
    }
    return $wires
}

# The DEF's units, outline, pins and special wires
proc read_def {path} {
    set design [dict create pins {} supplies {}]
    set file [open $path r]
    while {[gets $file line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            dict set design units $units
        } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
            dict set design die [list $x1 $y1 $x2 $y2]
        } elseif {[regexp {^PINS \d+} $line]} {
            foreach statement [def_section $file PINS] {
                dict set design pins {*}[def_pin $statement]
            }
        } elseif {[regexp {^SPECIALNETS \d+} $line]} {
            foreach statement [def_section $file SPECIALNETS] {
                dict set design supplies [lindex $statement 1] [special_wires $statement]
            }
        } elseif {[regexp {^NETS \d+} $line]} {
            break
        }
    }
    close $file
    foreach key {units die} {
        if {![dict exists $design $key]} {
            stop "$path has no [string toupper $key] line"
        }
    }
    if {![dict size [dict get $design pins]]} {
        stop "$path has no PINS section"
    }
    if {![dict size [dict get $design supplies]]} {
        stop "$path has no SPECIALNETS section"
    }
    return $design
}

# The die edge that a shape touches: N, S, E or W, or nothing
proc edge {shape width height} {
    lassign $shape layer x1 y1 x2 y2
    set edges {}
    if {$x1 <= 0} { lappend edges W }
    if {$x2 >= $width} { lappend edges E }
    if {$y1 <= 0} { lappend edges S }
    if {$y2 >= $height} { lappend edges N }
    return [join $edges ""]
}

# Whether the rectangles cover the whole box
proc covers {rects box} {
    lassign $box bx1 by1 bx2 by2
    set xs [list $bx1 $bx2]
    set ys [list $by1 $by2]
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        foreach x [list $x1 $x2] { if {$x > $bx1 && $x < $bx2} { lappend xs $x } }
        foreach y [list $y1 $y2] { if {$y > $by1 && $y < $by2} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
            set covered 0
            foreach rect $rects {
                lassign $rect x1 y1 x2 y2
                if {$x1 <= $xa && $x2 >= $xb && $y1 <= $ya && $y2 >= $yb} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                return [list $xa $ya $xb $yb]
            }
        }
    }
    return {}
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::units}]]
}

proc box_um {box} {
    return "([join [lmap value $box {um $value}] { }])"
}

set problems {}
proc problem {text} {
    lappend ::problems $text
    puts "  FAIL $text"
}

# Read the three files
puts "check_lef: reading [dict get $options def]"
set design [read_def [dict get $options def]]
set units [dict get $design units]
set layers [routing_layers [dict get $options tech-lef]]
if {![llength $layers]} {
    stop "[dict get $options tech-lef] has no routing layer"
}
puts "check_lef: reading [dict get $options lef]"
set macro [read_macro [dict get $options lef]]
lassign [dict get $design die] die_x1 die_y1 die_x2 die_y2
set width [expr {$die_x2 - $die_x1}]
set height [expr {$die_y2 - $die_y1}]

# Outline
puts "check_lef: outline"
lassign [dict get $macro size] lef_width lef_height
if {$die_x1 != 0 || $die_y1 != 0} {
    problem "the DEF die starts at ([um $die_x1] [um $die_y1]), not at the origin"
}
if {$lef_width != $width || $lef_height != $height} {
    problem "the LEF size is [um $lef_width] x [um $lef_height] um, the DEF die [um $width] x [um $height] um"
} else {
    puts "  ok   size [um $width] x [um $height] um"
}
if {[dict get $macro origin] ne {0 0}} {
    problem "the LEF origin is [dict get $macro origin], not 0 0"
}

# Signal pins
puts "check_lef: signal pins"
set lef_pins [dict get $macro pins]
set def_pins [dict get $design pins]
set signals [lsort [dict keys [dict filter $def_pins script {name pin} {expr {![dict get $pin special]}}]]]
set lef_signals [lsort [dict keys [dict filter $lef_pins script {name pin} {expr {[dict get $pin use] ni {POWER GROUND}}}]]]
foreach name $signals {
    if {$name ni $lef_signals} {
        problem "pin $name of the DEF is missing from the LEF"
    }
}
foreach name $lef_signals {
    if {$name ni $signals} {
        problem "pin $name of the LEF is not in the DEF"
    }
}
set sides {}
set pin_layers {}
set matched 0
foreach name $signals {
    if {$name ni $lef_signals} continue
    set def_pin [dict get $def_pins $name]
    set lef_pin [dict get $lef_pins $name]
    if {[dict get $def_pin direction] ne [dict get $lef_pin direction]} {
        problem "pin $name is [dict get $lef_pin direction] in the LEF, [dict get $def_pin direction] in the DEF"
    }
    set def_shapes [lsort [dict get $def_pin shapes]]
    set lef_shapes [lsort [dict get $lef_pin shapes]]
    set def_layers [lsort -unique [lmap shape $def_shapes {lindex $shape 0}]]
    set lef_layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
    set def_sides [lsort -unique [lmap shape $def_shapes {edge $shape $width $height}]]
    set lef_sides [lsort -unique [lmap shape $lef_shapes {edge $shape $width $height}]]
    if {$def_layers ne $lef_layers} {
        problem "pin $name is on $lef_layers in the LEF, $def_layers in the DEF"
    } elseif {$def_sides ne $lef_sides} {
        problem "pin $name is on edge '$lef_sides' in the LEF, '$def_sides' in the DEF"
    } elseif {$def_shapes ne $lef_shapes} {
        problem "pin $name is at [join [lmap shape $lef_shapes {box_um [lrange $shape 1 4]}] {, }] in the LEF, [join [lmap shape $def_shapes {box_um [lrange $shape 1 4]}] {, }] in the DEF"
    } else {
        incr matched
    }
    if {"" in $def_sides} {
        problem "pin $name of the DEF does not reach the die edge"
    }
    foreach side $def_sides { dict incr sides $side }
    foreach layer $def_layers { dict incr pin_layers $layer }
}
puts "  ok   $matched of [llength $signals] signal pins agree in direction, layer, edge and shape"
puts "FIGURE lef_signal_pins [llength $signals]"
puts "       by edge: [join [lmap {side n} [lsort -stride 2 $sides] {string cat "$side $n"}] {, }]"
puts "       by layer: [join [lmap {layer n} [lsort -stride 2 $pin_layers] {string cat "$layer $n"}] {, }]"

# Supply pins and the top straps of the grid
puts "check_lef: supply pins"
set top_layer ""
dict for {net wires} [dict get $design supplies] {
    set by_layer {}
    foreach wire $wires {
        dict lappend by_layer [lindex $wire 0] $wire
    }
    set net_top ""
    foreach layer $layers {
        if {[dict exists $by_layer $layer]} { set net_top $layer }
    }
    set straps [lsort -unique [lmap wire [dict get $by_layer $net_top] {lrange $wire 1 4}]]
    set widths [lsort -unique [lmap strap $straps {um [expr {min([lindex $strap 2] - [lindex $strap 0], [lindex $strap 3] - [lindex $strap 1])}]}]]
    set centres [lsort -real -unique [lmap strap $straps {
        lassign $strap x1 y1 x2 y2
        expr {$x2 - $x1 < $y2 - $y1 ? ($x1 + $x2) / 2.0 : ($y1 + $y2) / 2.0}
    }]]
    set pitches [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {um [expr {$b - $a}]}]]
    puts "  $net: wires on [join [lmap layer $layers {expr {[dict exists $by_layer $layer] ? $layer : [continue]}}] { }]; top straps on $net_top, [llength $straps] of $widths um at a pitch of [join $pitches {, }] um"
    puts "FIGURE lef_${net}_top_straps $net_top [llength $straps]"
    if {$top_layer eq ""} {
        set top_layer $net_top
    } elseif {$top_layer ne $net_top} {
        problem "the top straps of $net are on $net_top, those of the other supply on $top_layer"
    }
    if {$net_top ne [dict get $options supply-layer]} {
        problem "the top straps of $net are on $net_top, not on [dict get $options supply-layer]"
    }
    if {![dict exists $lef_pins $net]} {
        problem "supply $net has no pin in the LEF"
        continue
    }
    set lef_pin [dict get $lef_pins $net]
    set use [dict get [dict get $def_pins $net] use]
    if {[dict get $lef_pin use] ne $use} {
        problem "pin $net is USE [dict get $lef_pin use] in the LEF, $use in the DEF"
    }
    set lef_layers [lsort -unique [lmap shape [dict get $lef_pin shapes] {lindex $shape 0}]]
    if {$lef_layers ne [list $net_top]} {
        problem "pin $net is on $lef_layers in the LEF, while the grid's top straps are on $net_top"
        continue
    }
    set lef_straps [lsort -unique [lmap shape [dict get $lef_pin shapes] {lrange $shape 1 4}]]
    set def_straps [lsort -unique [lmap shape [dict get [dict get $def_pins $net] shapes] {lrange $shape 1 4}]]
    if {$lef_straps ne $straps} {
        set missing [lmap strap $straps {expr {$strap in $lef_straps ? [continue] : [box_um $strap]}}]
        set extra [lmap strap $lef_straps {expr {$strap in $straps ? [continue] : [box_um $strap]}}]
        problem "pin $net of the LEF differs from the $net_top straps: [llength $missing] missing ([join [lrange $missing 0 2] {, }]), [llength $extra] extra ([join [lrange $extra 0 2] {, }])"
    } elseif {$def_straps ne $straps} {
        problem "pin $net of the DEF differs from its $net_top straps"
    } else {
        puts "  ok   pin $net: [llength $lef_straps] $net_top rectangles, the straps of the grid"
    }
}

# Obstructions
puts "check_lef: obstructions"
set obstructions [dict get $macro obstructions]
set top_index [lsearch -exact $layers $top_layer]
if {$top_index < 0} {
    problem "the top supply layer '$top_layer' is not a routing layer of the technology"
}
set die [list 0 0 $width $height]
foreach layer [lrange $layers 0 $top_index] {
    if {![dict exists $obstructions $layer]} {
        problem "$layer has no obstruction"
        continue
    }
    set open [covers [dict get $obstructions $layer] $die]
    if {[llength $open]} {
        problem "$layer obstructions leave [box_um $open] open"
    } else {
        puts "  ok   $layer obstructed over the whole outline"
    }
}
foreach layer [dict keys $obstructions] {
    foreach rect [dict get $obstructions $layer] {
        lassign $rect x1 y1 x2 y2
        if {$x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height} {
            problem "$layer obstruction [box_um $rect] reaches outside the outline"
        }
    }
}

if {[llength $problems]} {
    puts "FAIL check_lef: [llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}], the first: [lindex $problems 0]"
    exit 1
}
puts "PASS check_lef: outline, [llength $signals] signal pins, supply pins on the $top_layer straps and obstructions on [expr {$top_index + 1}] routing layers agree with the DEF"
