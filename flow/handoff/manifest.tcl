# ==========================================================================
# manifest.tcl   hand-off set of both levels and its manifest
# ==========================================================================

package require json

lassign $argv build_root handoff_dir levels corners modes
if {$modes eq ""} {
    puts stderr "usage: manifest.tcl BUILD_ROOT HANDOFF_DIR LEVELS CORNERS MODES"
    exit 2
}

proc fail {message} {
    puts stderr "manifest: $message"
    exit 1
}

proc sha256 {path} {
    lindex [exec sha256sum $path] 0
}

proc utc {seconds} {
    clock format $seconds -format "%Y-%m-%d %H:%M UTC" -gmt 1
}

# Commit and tree state from the record that make writes beside a file
proc provenance {path} {
    set record $path.provenance
    if {![file exists $record]} { fail "$record is missing" }
    set channel [open $record]
    set text [read $channel]
    close $channel
    if {![regexp -line {^commit\s+(\S+)} $text -> commit] || ![regexp -line {^tree\s+(\S+)} $text -> tree]} {
        fail "$record holds no commit or tree"
    }
    list $commit $tree
}

# Pads every column of a list of rows and frames them as a simple table
proc table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [linsert $rows 0 $header] {
        lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
        if {[llength $lines] == 2} { lappend lines $rule }
    }
    lappend lines $rule
    join $lines \n
}

# ==========================================================================
# Files of each level
# ==========================================================================
# Each entry is the level, the name in the set, the view, its corner or
# mode, the source file, the file whose provenance it shares, and what it
# was written from.
set entries {}
foreach level $levels {
    set from $build_root/$level
    set gds_from "final.def, streamed"
    if {$level eq "reach_engine"} { append gds_from ", tile GDS merged" }
    lappend entries \
        [list $level $level.gds GDS "" $from/final.gds $from/final.gds $gds_from] \
        [list $level $level.def DEF "" $from/final.def $from/final.odb "final stage"] \
        [list $level $level.v netlist "" $from/final.v $from/final.odb "final stage"] \
        [list $level $level.lef LEF "" $from/$level.lef $from/$level.lef "abstract of final.odb"]
    foreach corner $corners {
        lappend entries [list $level ${level}_$corner.lib Liberty $corner $from/${level}_$corner.lib \
            $from/${level}_$corner.lib "final.odb, final.spef, func.sdc"]
    }
    foreach corner $corners {
        lappend entries [list $level ${level}_$corner.spef SPEF $corner $from/handoff_$corner.spef \
            $from/handoff_$corner.spef "final.spef, sign-off extraction"]
    }
    foreach mode $modes {
        lappend entries [list $level ${level}_$mode.sdc SDC $mode $from/handoff_$mode.sdc \
            $from/handoff_$mode.sdc "final.odb, SPEF ss and ff, $mode.sdc"]
    }
}

# ==========================================================================
# Inputs
# ==========================================================================
# Every file must be present and not empty, with its provenance record, and
# every sign-off report must be readable, before anything is copied.
set missing {}
foreach entry $entries {
    set source [lindex $entry 4]
    if {![file isfile $source] || [file size $source] == 0} { lappend missing $source }
}
if {[llength $missing]} {
    fail "[llength $missing] files missing or empty: [join $missing {, }]"
}
set origins [lmap entry $entries { provenance [lindex $entry 5] }]

# The top was placed, timed and streamed with its own copy of the tile's
# files, which are compared with the tile's files of this set.
set tile_copy $build_root/reach_engine/tile
set tile_views {}
if {"reach_engine" in $levels && "reach_tile" in $levels} {
    set tile_views [list GDS "" final.gds LEF "" reach_tile.lef]
    foreach corner $corners { lappend tile_views Liberty $corner reach_tile_$corner.lib }
    foreach {view corner file} $tile_views {
        if {![file isfile $tile_copy/$file]} { fail "$tile_copy/$file is missing" }
    }
}

# report.json holds no date, so the run is dated by the report file. An
# ECO's runs stand under the level's name with the ECO's suffix.
set report_root   [expr {[info exists ::env(HANDOFF_REPORT_ROOT)] ? $::env(HANDOFF_REPORT_ROOT) : "$build_root/signoff"}]
set report_suffix [expr {[info exists ::env(HANDOFF_REPORT_SUFFIX)] ? $::env(HANDOFF_REPORT_SUFFIX) : ""}]
set runs [dict create]
foreach level $levels {
    set report $report_root/$level$report_suffix/report.json
    if {![file exists $report]} {
        dict set runs $level [list "no sign-off run" "" ""]
        continue
    }
    set channel [open $report]
    if {[catch { json::json2dict [read $channel] } data]} { fail "$report cannot be read: $data" }
    close $channel
    if {![dict exists $data verdict]} { fail "$report holds no verdict" }
    set judged ""
    if {[dict exists $data inputs]} {
        dict for {path hash} [dict get $data inputs] {
            if {[string match */$level/final.def $path]} { set judged $hash }
        }
    }
    dict set runs $level [list "SIGNOFF [dict get $data verdict]" [utc [file mtime $report]] $judged]
}

# ==========================================================================
# Copy and hash
# ==========================================================================
set hashes [dict create]
set rows {}
foreach entry $entries origin $origins {
    lassign $entry level name view corner source shared from
    lassign $origin commit tree
    file mkdir $handoff_dir/$level
    file copy -force $source $handoff_dir/$level/$name
    set size [file size $handoff_dir/$level/$name]
    if {$size == 0} { fail "$handoff_dir/$level/$name is empty after the copy" }
    set hash [sha256 $handoff_dir/$level/$name]
    dict set hashes $level $view $corner $hash
    lappend rows [list $level/$name $view [expr {$corner eq "" ? "all" : $corner}] $size $hash $from $commit $tree]
}

# The DEF that a run judged is matched by its hash against the one handed off.
dict for {level run} $runs {
    lassign $run verdict date judged
    if {$verdict eq "no sign-off run"} continue
    if {$judged eq ""} {
        set judged "no DEF recorded"
    } elseif {$judged eq [dict get $hashes $level DEF ""]} {
        set judged "this DEF"
    } else {
        set judged "another DEF"
    }
    dict set runs $level [list $verdict $date $judged]
}

# Tile files inside the top that differ from the set's
set tile_differ {}
foreach {view corner file} $tile_views {
    if {[sha256 $tile_copy/$file] ne [dict get $hashes reach_tile $view $corner]} { lappend tile_differ $file }
}

# ==========================================================================
# Manifest
# ==========================================================================
set file_rows [lmap row $rows { lrange $row 0 4 }]
set origin_rows [lmap row $rows {
    lassign $row file view corner size hash from commit tree
    lassign [dict get $runs [lindex [split $file /] 0]] verdict date judged
    list $file $from $commit $tree [join [lsearch -all -inline -not [list $verdict $date $judged] ""] ", "]
}]

set notes {}
foreach level $levels {
    set spef_hashes [lsort -unique [lmap corner $corners { dict get $hashes $level SPEF $corner }]]
    if {[llength $spef_hashes] == 1} {
        lappend notes "The SPEF files of $level are identical."
    } else {
        lappend notes "The SPEF files of $level differ between corners."
    }
}
if {[llength $tile_differ]} {
    lappend notes "The top was built on other tile files than this set's: [join $tile_differ {, }]."
} elseif {[llength $tile_views]} {
    lappend notes "The top was built on the tile GDS, LEF and Liberty of this set."
}

set commit_now [expr {[info exists ::env(HANDOFF_COMMIT)] ? $::env(HANDOFF_COMMIT) : "unknown"}]
set tree_now   [expr {[info exists ::env(HANDOFF_TREE)] ? $::env(HANDOFF_TREE) : "unknown"}]
set text [list \
    "=======================" \
    "Saluzzo-RE hand-off set" \
    "=======================" \
    "" \
    "Written on [utc [clock seconds]] at commit $commit_now (tree $tree_now)." \
    "" \
    "1. Files" \
    "========" \
    "" \
    "The files of the set are listed below with their size and SHA-256." \
    "" \
    [table {File View "Corner or mode" Bytes SHA-256} $file_rows] \
    "" \
    "2. Origin" \
    "=========" \
    "" \
    "The commit and tree state below are those of the make call that wrote each" \
    "file. A file written by an earlier call, before make kept such a record, is" \
    "shown as unknown. A tree is modified when the worktree held any change or" \
    "untracked file. The sign-off run is the one whose report stands in the" \
    "level's sign-off folder, dated by that report, with whether it judged the" \
    "DEF of this set." \
    "" \
    [table {File "Written from" Commit Tree "Sign-off run"} $origin_rows] \
    "" \
    "3. Notes" \
    "========" \
    "" \
    "The kit ships one extraction rule set (rcx_patterns.rules) with a single" \
    "model, so every corner gets the same RC. Each level is extracted once and" \
    "the result is written under each corner's name." \
    "" \
    {*}[lmap note $notes { string cat "* " $note }] \
    "* Each SDC file stands alone. It was written from the final database, the" \
    "  ss and ff SPEF of this set and the level's mode file, and names the" \
    "  register nearest the mean clock arrival as the reference of every port" \
    "  budget. Times are in ps and capacitances in fF." \
    "* Liberty figures of paths through an SRAM rest on its typical-only view" \
    "  and are estimates."]

set manifest $handoff_dir/manifest.rst
set channel [open $manifest.partial w]
puts $channel [join $text \n]
close $channel
file rename -force $manifest.partial $manifest
puts "manifest: [llength $rows] files in $handoff_dir, listed in $manifest"
