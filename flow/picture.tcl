# ======================================================================
# picture.tcl  Layout picture from a stage's DEF
# ======================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage   [setting PICTURE_STAGE place]
set def     [setting PICTURE_DEF [file join $layout_dir $stage $stage.def]]
set picture [setting PICTURE_PNG [file join $layout_dir $stage $stage.png]]
set width   [setting PICTURE_WIDTH 1600]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lef [lsort [glob -directory $sram_views *.lef]] {
    read_lef $lef
}
read_def $def

# Cells, macros, pins and the met4 and met5 straps. Lower metal would
# hide the plan.
set shown {
    {*                            false}
    {Instances/*                  true}
    {{Instances/Physical/Fill cell} false}
    {{Shape Types/*}              true}
    {Nets/*                       true}
    {Layers/met4                  true}
    {Layers/met5                  true}
    {{Misc/Scale bar}             true}
}
set options {}
foreach control $shown {
    lappend options -display_option $control
}
save_image -width $width {*}$options [file normalize $picture]
