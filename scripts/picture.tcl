# Layout picture

proc picture_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "picture: $name is not set"
    exit 1
  }
  return $::env($name)
}

set def [picture_env PICTURE_DEF]
set image [picture_env PICTURE_PNG]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]

# Read the views, then the layout
foreach lef [picture_env PICTURE_LEFS] {
  read_lef $lef
}
read_def $def
puts "picture: read $def"

# Leave the supply grid out, since it hides the cells
file mkdir [file dirname $image]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
if {![file exists $image]} {
  puts stderr "picture: no image was written"
  exit 1
}
puts "picture: wrote $image"
exit
