#!/usr/bin/env tclsh
# usage: tclsh ppe_asm.tcl SOURCE.asm IMAGE.hex

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh ppe_asm.tcl SOURCE.asm IMAGE.hex"
    exit 2
}
lassign $argv source_path image_path

set ops {nop 0 add 1 and 2 shl 3 shr 4 key 5 lookup 6 win 7 end 8}
set sources {r0 0 r1 1 r2 2 r3 3 r4 4 r5 5 r6 6 r7 7 lr0 8 lr1 9 lr2 10 lr3 11 f 12 base 13 zero 14}

proc fail {line_number message} {
    puts stderr "line $line_number: $message"
    exit 1
}

proc number {line_number text} {
    if {![string is entier -strict $text]} {
        fail $line_number "not a number: $text"
    }
    return [expr {$text}]
}

proc hex16 {line_number text} {
    if {![regexp {^[0-9a-fA-F]{1,4}$} $text]} {
        fail $line_number "not a 16-bit hex value: $text"
    }
    return [expr "0x$text"]
}

proc source_code {line_number name} {
    global sources
    if {![dict exists $sources $name]} {
        fail $line_number "unknown source: $name"
    }
    return [dict get $sources $name]
}

proc register_code {line_number name prefix} {
    if {![regexp "^${prefix}(\[0-7\])\$" $name -> index]} {
        fail $line_number "expected ${prefix}0 to ${prefix}7: $name"
    }
    return $index
}

# first pass: labels and addresses
set file [open $source_path r]
set lines [split [read $file] "\n"]
close $file

set labels [dict create]
set statements {}
set address 0
set line_number 0
foreach line $lines {
    incr line_number
    regsub {#.*$} $line {} line
    set line [string trim $line]
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*):\s*(.*)$} $line -> label rest]} {
        if {[dict exists $labels $label]} {
            fail $line_number "label defined twice: $label"
        }
        dict set labels $label $address
        set line [string trim $rest]
    }
    if {$line eq ""} {
        continue
    }
    lappend statements [list $line_number $address $line]
    incr address
}
if {$address > 256} {
    fail $line_number "program has $address words, the memory holds 256"
}

# second pass: encode
set words {}
foreach statement $statements {
    lassign $statement line_number address text
    set tokens [regexp -all -inline {[^\s,]+} $text]
    set op [lindex $tokens 0]
    if {![dict exists $ops $op]} {
        fail $line_number "unknown operation: $op"
    }

    set operands {}
    set index 1
    while {$index < [llength $tokens] && ![regexp {^(@|==|!=|->)} [lindex $tokens $index]]} {
        lappend operands [lindex $tokens $index]
        incr index
    }

    set off 0
    set mask 0
    set value 0
    set cond 0
    set target 0
    if {$index < [llength $tokens] && [string index [lindex $tokens $index] 0] eq "@"} {
        set off [number $line_number [string range [lindex $tokens $index] 1 end]]
        if {$off < 0 || $off > 63} {
            fail $line_number "field offset out of range: $off"
        }
        set mask 0xffff
        incr index
        if {[lindex $tokens $index] eq "&"} {
            set mask [hex16 $line_number [lindex $tokens [expr {$index + 1}]]]
            incr index 2
        }
    }
    if {[lindex $tokens $index] in {== !=}} {
        set cond [expr {[lindex $tokens $index] eq "==" ? 2 : 3}]
        set value [hex16 $line_number [lindex $tokens [expr {$index + 1}]]]
        incr index 2
        if {[lindex $tokens $index] ne "->"} {
            fail $line_number "compare without a target"
        }
    }
    if {[lindex $tokens $index] eq "->"} {
        if {$cond == 0} {
            set cond 1
        }
        set label [lindex $tokens [expr {$index + 1}]]
        if {![dict exists $labels $label]} {
            fail $line_number "unknown label: $label"
        }
        set target [dict get $labels $label]
        incr index 2
    }
    if {$index != [llength $tokens]} {
        fail $line_number "unexpected text: [lrange $tokens $index end]"
    }

    set rd 0
    set src 14
    set imm 0
    switch -- $op {
        nop - lookup {
            set expected 0
        }
        add - and - shl - shr {
            set expected 3
            lassign $operands destination source immediate
            set rd [register_code $line_number $destination r]
            set src [source_code $line_number $source]
            set imm [number $line_number $immediate]
        }
        key {
            set expected 2
            lassign $operands destination source
            set rd [register_code $line_number $destination k]
            set src [source_code $line_number $source]
        }
        win {
            set expected 2
            lassign $operands source immediate
            set src [source_code $line_number $source]
            set imm [number $line_number $immediate]
        }
        end {
            set expected 1
            set imm [number $line_number [lindex $operands 0]]
        }
    }
    if {[llength $operands] != $expected} {
        fail $line_number "$op takes $expected operands"
    }
    set imm [expr {$imm & 0xffff}]

    set word [expr {$off | ($mask << 6) | ($value << 22) | ($cond << 38) | ($target << 40)
                    | ([dict get $ops $op] << 48) | ($rd << 52) | ($src << 55) | ($imm << 59)}]
    set label_text ""
    dict for {name label_address} $labels {
        if {$label_address == $address} {
            append label_text " $name"
        }
    }
    lappend words [format "%032llx // %02x%s" $word $address $label_text]
}

set file [open $image_path w]
puts $file "// generated by ppe_asm.tcl from [file tail $source_path], edit the source and rerun"
foreach word $words {
    puts $file $word
}
close $file
puts "[file tail $image_path]: [llength $words] words"
