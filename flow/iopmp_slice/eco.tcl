# the extraction here is the one that sign-off runs, so the margins hold the goals of +10 ps setup and +5 ps hold
# with 5 ps more for a repaired net, whose wire is a placement estimate until it is routed; slew and capacitance
# keep the placement repair's 20%, since a few routed nets came out up to 5% over their estimates
repair_design -slew_margin 20 -cap_margin 20

# buffer removal crashed the resizer here (signal 11 in its slew estimate of the unbuffered net)
repair_timing -setup -setup_margin 15 -skip_pin_swap -skip_buffer_removal -verbose
repair_hold 10
