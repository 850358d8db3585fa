# the repair takes the one cell with the best delay for its area for every fix of a call, so delay cells get a
# call of their own for the paths that need more than one buffer's delay, and BUFx2 takes the rest
proc repair_hold {margin} {
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  set buffers [get_lib_cells */BUF*_ASAP7_75t_*]
  set small_buffers [get_lib_cells */BUFx2_ASAP7_75t_*]

  set_dont_use $buffers
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin [expr {$margin - $::env(HOLD_BUFFER_PS)}] -verbose

  # delay cells are barred again before anything else repairs, since one on a repeater broke the slew limit
  set_dont_use $delay_cells
  unset_dont_use $small_buffers
  repair_timing -hold -hold_margin $margin -verbose
  unset_dont_use $buffers
}
