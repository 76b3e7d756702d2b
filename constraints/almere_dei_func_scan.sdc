# Almere-DEI chip, functional mode: scan paths, once the chains are stitched

# scan_en is held low in this mode, so no scan data pin captures. The chains' links, some of
# them between clock trees and into the partition, are bounded here and held in shift mode.
set_max_delay 11.4 -ignore_clock_latency -to [get_pins {*/SCD u_edi/scan_in*}]
set_false_path -hold -to [get_pins {*/SCD u_edi/scan_in*}]
