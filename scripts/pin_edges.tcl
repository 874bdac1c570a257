# ----------------------------------------------------------------------
# pin_edges.tcl: edge of the outline for each port
# ----------------------------------------------------------------------

proc pin_edge {name} {
  switch -glob $name {
    s0_axis_* - s1_axis_* { return west }
    core_*                { return west }
    m_axis_*              { return east }
    ring_*                { return north }
    scan_*                { return south }
  }
  return ""
}

# The edge that a pin's centre lies on, to within 1 um, in an outline of
# the given size.
proc pin_side {x y width height} {
  if {$x < 1} {
    return west
  } elseif {$x > $width - 1} {
    return east
  } elseif {$y < 1} {
    return south
  } elseif {$y > $height - 1} {
    return north
  }
  return inside
}
