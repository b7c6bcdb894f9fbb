set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/flow/2_place.def"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/layout.png"}]
set picture_width 800
set oversampling 5

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

# RENDER
# Cells under a pixel are not drawn, so the layout is rendered at five
# times the size and shrunk below. Cells, keep-outs, the SRAMs' M4 supply
# bars and the M7 straps are shown, without signal nets or the other straps.
set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set resolution [expr {$die_width / ($picture_width * $oversampling)}]

set options {}
foreach layer {M1 M2 M3 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Nets/Signal" false} -display_option {"Misc/Instances/names" false}

set raw_file [file join [file dirname $def_file] layout_raw.ppm]
save_image -resolution $resolution {*}$options $raw_file

# SHRINK
# Each output pixel is the mean of four samples spread over its block,
# rounded down to a step of 16 so that the picture packs small.
set input [open $raw_file rb]
gets $input format
gets $input size
gets $input depth
lassign $size raw_width raw_height
set width [expr {$raw_width / $oversampling}]
set height [expr {$raw_height / $oversampling}]
set row_bytes [expr {3 * $raw_width}]
set offsets [list 1 [expr {$oversampling - 2}]]

set image_data ""
for {set y 0} {$y < $height} {incr y} {
  set rows {}
  for {set sub 0} {$sub < $oversampling} {incr sub} {
    set bytes [read $input $row_bytes]
    if {$sub in $offsets} {
      binary scan $bytes cu* values
      lappend rows $values
    }
  }
  set line [binary format c 0]
  for {set x 0} {$x < $width} {incr x} {
    set pixel {}
    for {set channel 0} {$channel < 3} {incr channel} {
      set sum 0
      foreach values $rows {
        foreach dx $offsets {
          incr sum [lindex $values [expr {3 * ($x * $oversampling + $dx) + $channel}]]
        }
      }
      lappend pixel [expr {$sum / 64 * 16}]
    }
    append line [binary format c3 $pixel]
  }
  append image_data $line
}
close $input
file delete $raw_file

# PNG
proc png_chunk {type data} {
  set crc [zlib crc32 $type$data]
  return [binary format I [string length $data]]$type$data[binary format I $crc]
}

set output [open $picture wb]
puts -nonewline $output [binary format c8 {137 80 78 71 13 10 26 10}]
puts -nonewline $output [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $output [png_chunk IDAT [zlib compress $image_data 9]]
puts -nonewline $output [png_chunk IEND ""]
close $output
