# Picture of a placed DEF
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set platform $flow_home/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(DEF)

# Cells and macros without the grid; display controls other than this one
# option need the GUI. The viewer leaves out every instance less than a pixel
# tall, so above 0.27 um per pixel (the row height) only the macros are drawn.
set resolution [expr { [info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25 }]
set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
if { $resolution > $row_height } {
  error "RESOLUTION $resolution um per pixel would leave out every standard cell (rows of $row_height um)"
}
save_image -resolution $resolution -display_option {Nets/* false} $::env(PNG)
