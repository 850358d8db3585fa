# margins in percent of the limits and in ps, for the extraction's distance from sign-off's and for the
# placement estimate of a repaired net against its routed wire
repair_design -slew_margin 20 -cap_margin 20

# removing a buffer merges its two nets' global routes, and on the routed top that merge stopped the repair with
# GRT-0703 (no route segment at a pin), so buffers are kept, as in the slice's repair
repair_timing -setup -setup_margin 40 -skip_pin_swap -skip_buffer_removal -verbose

# the slice's view lets an input change as early as its own 15 ps hold margin allows, and T23 broke the slice's
# 30 ps early budget by up to 3.5 ps at a 10 ps margin here; a hold uncertainty of 18 ps on the slices' clock
# pins (the SDC's 8 ps and 10 more) repairs the slice inputs to 20 ps for this repair only, since T24, which
# repaired every path to 20 ps, put in 1,557 hold buffers and took the top's hold buffers to 10.13% of its area
set_clock_uncertainty -hold 18 [get_pins u_slice_*/clk]
repair_hold 10
unset_clock_uncertainty -hold [get_pins u_slice_*/clk]
