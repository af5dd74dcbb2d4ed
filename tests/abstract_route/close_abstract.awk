# Closed copy of an abstract

# Add obstructions to a copy of an abstract, so that the routing trial can be seen to fail
# part=pins covers the whole block on M4 and M5, the layers of the signal pins, which closes every opening.
# part=narrow leaves only 0.024 um, the narrow spacing, between each signal pin and the obstruction on its layer.
# part=bands puts a 2 um M7 bar across the whole width at half height, which cuts every band.
/^  SIZE / {
  width = $2
  height = $4
}

/^  PIN / {
  in_pin = 1
  signal = 0
}

in_pin && /USE SIGNAL/ {
  signal = 1
}

in_pin && /^      LAYER / {
  layer = $2
}

in_pin && signal && /^        RECT / {
  pins++
  pin_layer[pins] = layer
  pin_x1[pins] = $2
  pin_y1[pins] = $3
  pin_x2[pins] = $4
  pin_y2[pins] = $5
}

/^  END / {
  in_pin = 0
}

# Print a rectangle clipped to the block, unless nothing of it is left
function clipped(x1, y1, x2, y2) {
  x1 = x1 < 0 ? 0 : x1
  y1 = y1 < 0 ? 0 : y1
  x2 = x2 > width ? width : x2
  y2 = y2 > height ? height : y2
  if (x2 > x1 && y2 > y1) {
    printf "     RECT  %.3f %.3f %.3f %.3f ;\n", x1, y1, x2, y2
  }
}

{
  print
}

/^  OBS$/ {
  if (part == "pins") {
    printf "    LAYER M4 ;\n     RECT  0 0 %s %s ;\n", width, height
    printf "    LAYER M5 ;\n     RECT  0 0 %s %s ;\n", width, height
    added = 1
  } else if (part == "bands") {
    middle = height / 2
    printf "    LAYER M7 ;\n     RECT  0 %.3f %s %.3f ;\n", middle - 1, width, middle + 1
    added = 1
  } else if (part == "narrow") {
    # Fill each opening, grown 0.072 um round the pin, up to 0.024 um from the pin
    for (pin = 1; pin <= pins; pin++) {
      printf "    LAYER %s ;\n", pin_layer[pin]
      inner_x1 = pin_x1[pin] - 0.024
      inner_y1 = pin_y1[pin] - 0.024
      inner_x2 = pin_x2[pin] + 0.024
      inner_y2 = pin_y2[pin] + 0.024
      outer_x1 = pin_x1[pin] - 0.072
      outer_y1 = pin_y1[pin] - 0.072
      outer_x2 = pin_x2[pin] + 0.072
      outer_y2 = pin_y2[pin] + 0.072
      clipped(outer_x1, outer_y1, outer_x2, inner_y1)
      clipped(outer_x1, inner_y2, outer_x2, outer_y2)
      clipped(outer_x1, inner_y1, inner_x1, inner_y2)
      clipped(inner_x2, inner_y1, outer_x2, inner_y2)
    }
    added = pins > 0
  }
}

END {
  if (!added) {
    print "close_abstract.awk: no OBS section or signal pins, or part is not pins, narrow or bands" > "/dev/stderr"
    exit 1
  }
}
