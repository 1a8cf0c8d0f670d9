# ----------------------------------------------------------------------
# pdn.tcl                    Power grid of the top
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Bump array
# ======================================================================

# Bumps stand at TOP_BUMP_PITCH over the whole die, centred on it, VDD and
# VSS in a checkerboard. Under every bump column and row runs a VDD and
# VSS pair of M9 and M8 straps, and three more pairs run between them.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set die       [$block getDieArea]
set core      [$block getCoreArea]
set pitch     $::env(TOP_BUMP_PITCH)
set mesh_pitch [expr {$pitch / 4.0}]

# The straps are as wide as M8 and M9 allow (2.0 um). At 1.6 um the drop
# over both levels read 3.11% in a grid trial on the routed third layout,
# 2.79% at 2.0 um.
set mesh_width 2.0

# Offset from the core edge to the centre of the first VDD strap, so that
# each pair is centred on a bump column (or row) of an array centred on
# the die
proc mesh_offset {die_low die_high core_low pitch mesh_pitch mesh_width} {
  set length [expr {$die_high - $die_low}]
  set count  [expr {int(floor($length / $pitch))}]
  set first  [expr {$die_low + ($length - ($count - 1) * $pitch) / 2.0}]
  set centre [expr {$first - $mesh_pitch * floor(($first - $core_low - $mesh_width) / $mesh_pitch)}]
  return [format %.3f [expr {$centre - $mesh_width - $core_low}]]
}

set m9_offset [mesh_offset [expr {[$die xMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] \
                 [expr {[$core xMin] / double($dbu)}] $pitch $mesh_pitch $mesh_width]
set m8_offset [mesh_offset [expr {[$die yMin] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] \
                 [expr {[$core yMin] / double($dbu)}] $pitch $mesh_pitch $mesh_width]

# ======================================================================
# Spine and mesh
# ======================================================================

define_pdn_grid -name top -voltage_domains CORE

# Rails and the stock straps of the spine rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M7 over slices and spine alike, joining both. The drop at the slices'
# supply pins falls through these straps; at 10.8 um the drop over both
# levels read 3.11% in a grid trial, at 5.4 um 2.96%. They cannot be
# wider: 0.64 um is M7's widest line (M7.W.2). Signal routing uses M7
# little (0.4% of its tracks at the third layout's global route).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0

# Bump mesh
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_width \
  -pitch $mesh_pitch -offset $m8_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_width \
  -pitch $mesh_pitch -offset $m9_offset -starts_with POWER -extend_to_boundary

# Default via arrays above M6 break the cut spacing of the kit, so the cuts
# are spread by hand.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ======================================================================
# Slices
# ======================================================================

# Each slice has its supply pins on its own M6 straps, reached from M7
set slice_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slice_cells [[$inst getMaster] getName]
  }
}
define_pdn_grid -name slices -macro -cells [lsort -unique $slice_cells] -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
