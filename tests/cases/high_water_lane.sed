# reads panel p's second lane's high-water mark into its first lane's field and
# leaves the second lane's field undriven (rtl/registers.sv, status fields)
s/lane_high_water\[2\*p+1\] = stat_high_water1\[p\];/lane_high_water[2*p+0] = stat_high_water1[p];/
