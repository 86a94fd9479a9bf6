# Kept wires that end on a router tile edge inside a pin, away from the pin's
# access point.
#
# The detailed router works in tiles of 7 x 7 gcells, and each pass shifts
# the tiles by whole gcells, so every gcell edge is a tile edge in some pass.
# A kept wire (one routed in an earlier session and read back) often has a
# vertex exactly on a gcell edge, where an earlier pass split it between two
# tiles. When that vertex lies on a pin of the net while the pin's preferred
# access point lies off that edge line, the tile on the far side from the
# access point sees the pin through the wire but finds no access point of it
# inside its box; once it rips that net up, the router stops with DRT-1231.
# Every stop met so far was such a pin: the fix routes of r11 and r14, the
# first attempt on r15's fix input, and test 2 of the r15 record, each in
# the pass whose tile edge it was (record r17_tile_edge.rst).
#
# tile_edge_nets block: the kept signal nets with such a pin, as a list of
# {net pin vertex_x vertex_y ap_x ap_y}.

proc tile_edge_point {inst point} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  lassign $point px py
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $px}] [expr {$y + $py}]] }
    MX { return [list [expr {$x + $px}] [expr {$y + $height - $py}]] }
    MY { return [list [expr {$x + $width - $px}] [expr {$y + $py}]] }
    R180 { return [list [expr {$x + $width - $px}] [expr {$y + $height - $py}]] }
  }
  error "tile_edge_nets: orientation [$inst getOrient] of [$inst getName] not handled"
}

proc tile_edge_nets {block} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "tile_edge_nets: the database has no gcell grid"
  }
  foreach x [$grid getGridX] { set edge_x($x) 1 }
  foreach y [$grid getGridY] { set edge_y($y) 1 }
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    # wire vertices that lie on a gcell edge
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while 1 {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_POINT
          || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] px py
        if {[info exists edge_x($px)] || [info exists edge_y($py)]} {
          lappend points [list $px $py]
        }
      }
    }
    if {$points eq {}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set aps [$iterm getPrefAccessPoints]
      if {$aps eq {}} {
        continue
      }
      set box [$iterm getBBox]
      lassign [tile_edge_point [$iterm getInst] [[lindex $aps 0] getPoint]] ax ay
      foreach point $points {
        lassign $point px py
        if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} {
          continue
        }
        if {([info exists edge_x($px)] && $ax != $px) || ([info exists edge_y($py)] && $ay != $py)} {
          lappend found [list [$net getName] \
            [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $px $py $ax $ay]
          break
        }
      }
    }
  }
  return $found
}
