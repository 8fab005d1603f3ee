# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# TopMetal1 straps repeat 12 times a lane step (821.76 um), so that one pair falls in the middle of each channel,
# and tie the Metal1 rails of the band, the channels and the port strip to TopMetal2. horizontal TopMetal2 pairs
# repeat every 8 rows and are the top's supply pins.
# the strip is too low for a TopMetal2 pair under the lanes: the wide-metal spacing to a lane keeps TopMetal1 below
# y = 4.41 um there. so the first pair puts VDD on the strip's shared middle rail (3.78 um), and the strip's VSS
# comes from the lane edge rail at 7.56 um and, for the bottom rail, from the channel straps.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 68.48 -offset 10.68
add_pdn_stripe -grid top -layer TopMetal2 -width 5.0 -spacing 4.0 -pitch 30.24 -offset 3.5 -starts_with POWER
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# lanes
# each lane brings its own grid up to TopMetal1 supply pins, so only the vias to TopMetal2 are added
define_pdn_grid -name lanes -macro -cells lal_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
