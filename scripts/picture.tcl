# Layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)

# Read the views and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64} {
  read_lef $platform_dir/lef/$master.lef
}
read_lef build/macros/fakeregfile_128x64.lef
read_def $def_file

# Size the picture at 4.3 pixels a micron or more, below which no cell is drawn
set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set width [expr {max(600, int(ceil(4.3 * $die_width)))}]

# Draw cell outlines, macros and pins, without the cells' own shapes and the supply mesh
set options {}
set hidden {M1 M2 M3 M8 M9 V0 V1 V2 V3 V7 V8}
if {[info exists ::env(PICTURE_HIDE)]} {
  set hidden $::env(PICTURE_HIDE)
}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {{Instances/Physical/Fill cell} false} -display_option {{Instances/Physical/Welltap} false}
save_image -width $width {*}$options $image
puts "picture: wrote $image, $width pixels wide"
