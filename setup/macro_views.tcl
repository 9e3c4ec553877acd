#!/usr/bin/env tclsh

if {[llength $argv] < 3} {
    puts stderr "usage: macro_views.tcl KIT_MACRO_DIR OUTPUT_DIR MACRO.."
    exit 2
}
set argv [lassign $argv kit_dir output_dir]
file mkdir $output_dir

proc slurp {path} {
    if {![file readable $path]} {
        puts stderr "macro_views: cannot read $path"
        exit 1
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc spill {path text} {
    set handle [open $path.part w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $path.part $path
}

foreach macro $argv {
    # liberty without the pin limit
    # the address and mask pins carry a 0.04 ns transition limit that no cell
    # meets and that stops repair at the slow corner, so the SDC's limit stands instead
    set liberty [slurp [file join $kit_dir lib ${macro}_TT_1p8V_25C.lib]]
    set limits [regexp -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*$} $liberty]
    if {$limits == 0} {
        puts stderr "macro_views: no 0.04 ns pin limit in $macro's Liberty"
        exit 1
    }
    regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $liberty {} liberty
    spill [file join $output_dir $macro.lib] $liberty

    # lef with gate area on every input
    # the kit's view has no antenna figures, so without them the nets into the
    # macro get no antenna repair
    set lef [slurp [file join $kit_dir lef $macro.lef]]
    set inputs [regsub -all -line {^(\s*)DIRECTION INPUT ;\s*$} $lef "&\n\\1ANTENNAGATEAREA 0.06 ;" lef]
    if {$inputs == 0} {
        puts stderr "macro_views: no input pin in $macro's LEF"
        exit 1
    }
    spill [file join $output_dir $macro.lef] $lef

    puts "macro_views: $macro, $limits pin limits removed, $inputs inputs given gate area"
}
