# ==========================================================================
# picture.tcl   picture of the routed top with its tiles
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(PICTURE_TILE_LEF)
read_def $::env(PICTURE_DEF)

# The M8 and M9 mesh covers the whole die, so the supply wires leave this
# session's copy and the tiles and the strip's wiring show.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}

set picture_width 600
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$die_width / $picture_width}] $::env(PICTURE_FILE)
