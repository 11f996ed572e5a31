# Power grid

source [file join [file dirname [info script]] load.tcl]
load_stage 1_floorplan 0

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps under the mesh. The M8 straps lie in the gaps between the
# M6 pairs, so the stacked vias from M5 to M8 find no M6 strap of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.0 -spacing 1.7 -pitch 5.4 -offset 1.9
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

# Connect the layers. Stacked cuts on V6 and V7 need 78 nm pitch and V8 114 nm,
# which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap each SRAM on M5 and stack every strap to the M8 strap above it. The
# macro's M4 supply pins are only 0.096 um wide, and a strap every 1.08 um
# keeps the current's way along them short. The core straps stop at the halo.
define_pdn_grid -name sram -macro -cells fakeram7_64x28 -voltage_domains CORE -halo 1.08
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.768 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen

# Keep the supply pins on M9 alone. The grid builder also pins the rail and
# strap ends that meet the outline, which would feed the block from below.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                odb::dbBox_destroy $box
            }
        }
    }
}
check_supplies
save_stage 2_pdn
