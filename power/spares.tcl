# Spares of release 2.0: the cluster counts of release 1.1 in each region, spread by the
# same grid rule over the new placement
set ::spare_clusters {lane 15 receiver 6 tracker 5 ahb 2}
source eco/spares.tcl
