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
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_um [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $die_um -resolution $resolution {*}$options $raw_file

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

set pixels {}
for {set y 0} {$y < $height} {incr y} {
  set rows {}
  for {set sub 0} {$sub < $oversampling} {incr sub} {
    set bytes [read $input $row_bytes]
    if {$sub in $offsets} {
      binary scan $bytes cu* values
      lappend rows $values
    }
  }
  set line {}
  for {set x 0} {$x < $width} {incr x} {
    for {set channel 0} {$channel < 3} {incr channel} {
      set sum 0
      foreach values $rows {
        foreach dx $offsets {
          incr sum [lindex $values [expr {3 * ($x * $oversampling + $dx) + $channel}]]
        }
      }
      lappend line [expr {$sum / 64 * 16}]
    }
  }
  lappend pixels $line
}
close $input
file delete $raw_file

# PINS
# Pins are far below a pixel, so each is drawn as a bar in a margin around
# the die, in the colour of its group.
set margin 12
set bar_length 9
set pin_colors {
  {s_axis_*}                     {64 208 255}
  {m_axis_*}                     {64 255 160}
  {core_clk core_rst_n}          {255 64 64}
  {tx0_* tx1_* tx_lclk*}         {255 160 32}
  {rx0_* rx1_* rx_lclk*}         {255 80 255}
  {phy_* sb_*}                   {255 255 255}
  {test_mode scan_*}             {255 240 64}
}
set canvas_width [expr {$width + 2 * $margin}]
set canvas_height [expr {$height + 2 * $margin}]
set background [lrepeat [expr {3 * $canvas_width}] 32]
set canvas {}
for {set y 0} {$y < $margin} {incr y} {
  lappend canvas $background
}
foreach line $pixels {
  lappend canvas [concat [lrepeat [expr {3 * $margin}] 32] $line [lrepeat [expr {3 * $margin}] 32]]
}
for {set y 0} {$y < $margin} {incr y} {
  lappend canvas $background
}

proc paint {x y color} {
  upvar canvas canvas
  set line [lindex $canvas $y]
  set line [lreplace $line [expr {3 * $x}] [expr {3 * $x + 2}] {*}$color]
  lset canvas $y $line
}

set pixel_um [expr {$die_width / $width}]
set drawn 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set color {}
  foreach {patterns group_color} $pin_colors {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set color $group_color
      }
    }
  }
  if {$color eq {}} {
    continue
  }
  set box [$bterm getBBox]
  set x_um [expr {double(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / $dbu}]
  set y_um [expr {double(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / $dbu}]
  set column [expr {$margin + int($x_um / $pixel_um)}]
  set row [expr {$margin + $height - 1 - int($y_um / $pixel_um)}]
  set west [expr {$x_um < 1.0}]
  set east [expr {$x_um > $die_width - 1.0}]
  set south [expr {$y_um < 1.0}]
  for {set step 0} {$step < $bar_length} {incr step} {
    for {set side -1} {$side <= 0} {incr side} {
      if {$west} {
        paint [expr {$margin - 1 - $step}] [expr {$row + $side}] $color
      } elseif {$east} {
        paint [expr {$margin + $width + $step}] [expr {$row + $side}] $color
      } elseif {$south} {
        paint [expr {$column + $side}] [expr {$margin + $height + $step}] $color
      } else {
        paint [expr {$column + $side}] [expr {$margin - 1 - $step}] $color
      }
    }
  }
  incr drawn
}
puts "layout picture: $drawn pins drawn"

# MARKED CELLS AND WIRES
# A list (lines "added NAME", "resized NAME", "spare NAME", "taken NAME" or
# "box X1 Y1 X2 Y2" in database units) marks each cell as a dot: added
# cells white, resized cells blue, spares cyan and taken spares red. A box
# is a wire, drawn yellow.
if {[info exists ::env(MARK)]} {
  set mark_colors {added {255 255 255} resized {96 128 255} spare {0 255 255} taken {255 48 48}}
  set marked 0
  set channel [open $::env(MARK)]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[lindex $line 0] ne "box"} {
      continue
    }
    lassign [lrange $line 1 4] x1 y1 x2 y2
    set left [expr {$margin + int(double($x1 - [$die xMin]) / $dbu / $pixel_um)}]
    set right [expr {$margin + int(double($x2 - [$die xMin]) / $dbu / $pixel_um)}]
    set top [expr {$margin + $height - 1 - int(double($y2 - [$die yMin]) / $dbu / $pixel_um)}]
    set bottom [expr {$margin + $height - 1 - int(double($y1 - [$die yMin]) / $dbu / $pixel_um)}]
    for {set column $left} {$column <= $right} {incr column} {
      for {set row $top} {$row <= $bottom} {incr row} {
        paint $column $row {255 224 0}
      }
    }
    incr marked
  }
  foreach line $lines {
    set kind [lindex $line 0]
    if {![dict exists $mark_colors $kind]} {
      continue
    }
    set inst [$block findInst [lindex $line 1]]
    if {$inst == "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $line 1]]]
    }
    if {$inst == "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set column [expr {$margin + int(double(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / $dbu / $pixel_um)}]
    set row [expr {$margin + $height - 1 - int(double(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / $dbu / $pixel_um)}]
    set size [dict get {added 2 resized 1 spare 2 taken 3} $kind]
    for {set dx 0} {$dx < $size} {incr dx} {
      for {set dy 0} {$dy < $size} {incr dy} {
        paint [expr {$column + $dx}] [expr {$row + $dy}] [dict get $mark_colors $kind]
      }
    }
    incr marked
  }
  puts "layout picture: $marked cells and wires marked"
}

set image_data ""
foreach line $canvas {
  append image_data [binary format c 0] [binary format c* $line]
}
set width $canvas_width
set height $canvas_height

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
