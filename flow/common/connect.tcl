# cells that a step adds get their supplies here, not only at the final report
global_connect
