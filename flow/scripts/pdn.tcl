add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, cell straps on M5 and M6, M7, and the M8 and M9 mesh
# M8 and M9 carry only power, so their straps fill about two thirds of each layer, at or near the kit's 2 um
# maximum width and 1 um wide-metal spacing. Each rail's M9 straps repeat at a ninth of the 50 um bump pitch,
# so that every bump sits on a strap of its own net, with one more on either side under its pad.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.078 -pitch 5.556 -offset $::env(PDN_M9_OFFSET) -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's V6 and V8 arrays break the spacing rules at its own cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro supply pins on M4
# The tag and merge macros draw 5 to 9 mA on a small footprint. They get their own M5 to M7 straps at twice
# to three times the core pitch, joined to the M8 mesh above. The larger macros are met by the core's M5 straps.
set dense_masters {fakeram7_64x28 fakeram7_256x32 fakeregfile_128x64}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $dense_masters} {
    lappend macro_masters $master
  }
}
set halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]

define_pdn_grid -name dense_macros -macro -cells $dense_masters -voltage_domains CORE -halo $halo -grid_over_boundary
add_pdn_stripe -grid dense_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid dense_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid dense_macros -layer M7 -width 0.544 -spacing 0.8 -pitch 2.88 -offset 0.6
add_pdn_connect -grid dense_macros -layers {M4 M5}
add_pdn_connect -grid dense_macros -layers {M5 M6}
add_pdn_connect -grid dense_macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid dense_macros -layers {M7 M8}

define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -voltage_domains CORE -halo $halo
add_pdn_connect -grid macros -layers {M4 M5}
