# ----------------------------------------------------------------------
# pdn.tcl                    Power grid of the slice
# ----------------------------------------------------------------------

# ======================================================================
# Supplies
# ======================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Standard cell grid
# ======================================================================

# Rails on M1 and M2, straps on M5 and M6. The M6 straps carry the
# block pins that the top joins from M7. Signals stop at M5, so M6 is
# given over to supply, with wide straps at 2.7 um. At 5.4 um the slice
# dropped 0.72% against its 0.5% share, and the top reached half as
# many pins. The M5 straps stay at 5.4 um, because 2.7 um there cost
# about 120 ps of setup after routing.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.16  -pitch 2.7 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ======================================================================
# Macro grid
# ======================================================================

# The fakerams bring VDD and VSS as M4 stripes across their whole width.
# M5 straps over each macro reach them and rise to the M6 straps. They
# lie at 1.35 um, because the tag macro and the data banks draw the
# most current per pin and were the slice's worst nodes at 2.7 um.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
