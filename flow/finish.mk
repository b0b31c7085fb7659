# Fill, final report and GDS settings
