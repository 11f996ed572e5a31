run,netlist,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
guides_fence,scratch synthesis at 16 taps,global placement (stopped),,,,,,,,layout_guides.rst
guides_seed_062,scratch synthesis at 16 taps,placed,0.216,0,,,,3132,,layout_guides.rst
guides_seed_uniform,scratch synthesis at 16 taps,placed,0.067,0,,,,3143,,layout_guides.rst
route_1,17857 cells at 16 taps,final,0.219,0,0.0086,0,0,3180,19518,layout_first_route.rst
route_2,17795 cells at 16 taps,final,0.173,0,-0.026,0,0,,,layout_first_route.rst
route_3,17795 cells at 16 taps,final,0.165,0,0.0078,0,0,3187,19618,layout_first_route.rst
route_4,17788 cells at 16 taps,final,0.208,0,0.0109,0,0,3177,19640,layout_route_hold.rst
route_5,21711 cells at 20 taps,final,0.173,0,0.0107,0,0,3951,24211,layout_taps20.rst
ir_0,22097 cells at 20 taps,final,0.187,0,0.0106,0,0,3982,24851,layout_ir_drop.rst
ir_1,22097 cells at 20 taps,final,0.170,0,0.0109,0,0,3981,24825,layout_ir_drop.rst
so_full2,22097 cells at 20 taps,signoff (whole run),0.195,0,0.0104,0,0,3506,24825,signoff_final.rst
so_final,22097 cells at 20 taps,signoff (make signoff),0.195,0,0.0104,0,0,3506,24825,signoff_final.rst
outline_53a,22097 cells at 20 taps,final (no hold ECO),0.215,0,0.0019,0,0,3991,24642,layout_outline53.rst
so_53,22097 cells at 20 taps,signoff (whole run; hold failed),0.221,0,-0.0015,0,0,,24642,layout_outline53.rst
flow54,22097 cells at 20 taps,final (hold margins 5 ps; not kept),0.205,0,0.0021,0,0,,24628,layout_outline53.rst
so_55,22097 cells at 20 taps,signoff (whole run; slew failed),,0,,0,0,,,layout_outline53.rst
outline_53,22097 cells at 20 taps,final (hold ECO),0.215,0,0.0114,0,0,3993,24675,layout_outline53.rst
so_outline53,22097 cells at 20 taps,signoff (whole run),0.221,0,0.0088,0,0,3518,24670,layout_outline53.rst
so_release,22097 cells at 20 taps,signoff (make signoff --release),0.221,0,0.0088,0,0,3518,24670,signoff_release.rst
handoff_11a,22097 cells at 20 taps,hand-off views of outline_53 (make handoff-views),0.215,0,0.0093,,,,24675,handoff_11a.rst
so_gds,22097 cells at 20 taps,signoff (drc and lvs only),,,,,0,,,handoff_11a.rst
so_slack,22097 cells at 20 taps,signoff (slack only),0.221,0,0.0088,,,,,handoff_11a.rst
rvt_flops,22097 cells at 20 taps,final (RVT scan flip-flops),0.063,0,0.0048,0,0,,,layout_power11.rst
so_rvt_flops,22097 cells at 20 taps,signoff (power and slack only),0.073,0,0.0030,,,,,layout_power11.rst
vt_swap,22097 cells at 20 taps,final (routed RVT swaps at 55 ps; spares),0.055,0,0.0102,0,0,,,layout_power11.rst
order_4,22097 cells at 20 taps,final (chains by clock arrival in 4 ps bands),0.055,0,0.0102,0,0,,,layout_power11.rst
slvt_swap,22097 cells at 20 taps,final (SLVT cells swapped too),0.055,0,0.0102,0,0,,,layout_power11.rst
so_slvt_swap,22097 cells at 20 taps,signoff (power and slack only),0.063,0,0.0101,,,,,layout_power11.rst
margin_60,22097 cells at 20 taps,final (setup repair at 60 and 55 ps),0.050,0,,0,0,,,layout_power11.rst
so_margin60,22097 cells at 20 taps,signoff (power and slack only),0.057,0,0.0101,,,,,layout_power11.rst
so_11a,22097 cells at 20 taps,signoff (whole run; power goal failed),0.049,0,0.0102,0,0,3502,24567,layout_power11.rst
band_1,22097 cells at 20 taps,final (chains in 1 ps bands; spare flip-flops clocked),0.050,0,0.0103,0,0,3502,,layout_power11.rst
power_11,22097 cells at 20 taps,final (route repair at 50 ps; clock buffers swapped),0.050,0,0.0103,0,0,3502,24564,layout_power11.rst
so_11,22097 cells at 20 taps,signoff (whole run),0.052,0,0.0094,0,0,3502,24559,layout_power11.rst
so_release11,22097 cells at 20 taps,signoff (make signoff --release),0.052,0,0.0094,0,0,3502,24559,signoff_release11.rst
eco_attempt_pairs,ECO on power_11 (fixed bit pairs),reconnected (stopped: phase 0 costs 217.6 ps),,,,,,,,layout_eco1.rst
eco_attempt_groups,ECO on power_11 (pairs by group),reconnected (stopped: phase 0 costs 197.4 ps),,,,,,,,layout_eco1.rst
eco_12,ECO on power_11 (far scan loads buffered),final (107 nets routed again),0.048,0,,0,0,3502,24564,layout_eco1.rst
so_eco1_a,ECO on power_11,signoff (whole run; record missing),0.052,0,0.0094,0,0,3502,24559,layout_eco1.rst
so_eco1_rec,ECO on power_11,signoff (whole run with --record),0.052,0,0.0094,0,0,3502,24559,layout_eco1.rst
so_release12_try,release 1.1 and its ECO (commit 0d03d05),make signoff --release (both sign-off runs passed; stopped in the ECO's floorplan check),0.052,0,0.0094,0,0,3502,24559,signoff_release12.rst
so_release12,release 1.1 and its ECO (commit d37a648),make signoff --release (both passed),0.052,0,0.0094,0,0,3502,24559,signoff_release12.rst
g1250_a,grade's synthesis at 800 ps,final (power recovery to 43 ps),0.0430,0,0.0097,0,0,3615.7,24612,layout_g1250.rst
so_g1250_a,g1250_a,signoff (lock design slack electrical power goals),0.046234,0,0.009202,,,,,layout_g1250.rst
g1250_b,grade's synthesis at 800 ps,final (bus spares in the south band),0.0430,0,0.0119,0,0,3619.9,24766,layout_g1250.rst
so_g1250_b,g1250_b,signoff (whole run; electrical failed on two slews),0.046185,0,0.010483,0,0,3619.9,24766,layout_g1250.rst
g1250_c,grade's synthesis at 800 ps,final (swaps over the slew limit taken back),0.0430,0,0.0119,0,0,3619.9,24766,layout_g1250.rst
so_g1250_c,g1250_c,signoff (lock electrical slack),0.046185,0,0.010483,,,,,layout_g1250.rst
so_g1250_rec,g1250_c,signoff (whole run with --record),0.046185,0,0.010483,0,0,3619.9,24766,layout_g1250.rst
so_release13,release 1.1, its ECO and the 1.25 GHz grade (commit b936b94),make signoff --release (all three passed),0.046185,0,0.010483,0,0,3619.9,24766,signoff_release13.rst
t16_a,derivative's synthesis at 941 ps (17802 cells),final (release 1.1's scripts and the derivative's settings),0.0502,0,0.0089,0,0,2818.4,,layout_t16.rst
so_t16_a,t16_a,signoff (whole run; removal in shift mode at TT -0.9 ps; 7.376 mW),0.059558,0,-0.000893,0,0,2818.4,,layout_t16.rst
t16_b,derivative's synthesis at 941 ps,final (shift-mode removal exception; south pins scaled),0.0501,0,,0,0,2902.8,,layout_t16.rst
so_t16_b,t16_b,signoff (whole run; goals failed on power 7.444 mW),0.056564,0,0.006619,0,0,2902.8,,layout_t16.rst
t16_c,derivative's synthesis at 941 ps,final (south pins in release 1.1's order),0.0503,0,,0,0,,,layout_t16.rst
so_t16_pwr_c,t16_c,signoff power only (7.500 mW),,,,,,,,layout_t16.rst
t16_rvt,derivative's synthesis at 941 ps,final (t16_c with RVT clock trees),0.0500,0,,0,0,,,layout_t16.rst
so_t16_pwr_rvt,t16_rvt,signoff power only (7.538 mW),,,,,,,,layout_t16.rst
t16_d,derivative's synthesis at 941 ps,final (placement packed to 70%; placement check fails on the bands),0.0501,0,0.0076,0,0,2861.6,19667,layout_t16.rst
so_t16_d,t16_d,signoff (whole run; power goal open at 7.318 mW),0.057775,0,0.00792,0,0,2861.6,19667,layout_t16.rst
t16_d60,derivative's synthesis at 941 ps,placed (packed to 60%; placement check fails on the west band),,,,,,,,layout_t16.rst
t16_nt,derivative's synthesis at 941 ps,final (t16_d with trees built without timing),0.0500,0,,0,0,,,layout_t16.rst
so_t16_pwr_nt,t16_nt,signoff power only (7.365 mW),,,,,,,,layout_t16.rst
t16_e,derivative's synthesis at 941 ps,final (t16_c with trees built without timing; kept),0.0501,0,0.0073,0,0,2880.6,19774,layout_t16.rst
so_t16_rec,t16_e,signoff (whole run with --record; SIGNOFF OPEN on the power goal 7.436 mW),0.058626,0,0.004724,0,0,2880.6,19774,layout_t16.rst
so_release14,"release 1.1, its ECO, the 1.25 GHz grade and the 16-tap derivative (commit 4673971)",make signoff --release (three passed; the derivative failed goals on its pending power goal alone),0.058626,0,0.004724,0,0,2880.6,19774,signoff_release14.rst
g1250_d,grade's synthesis at 800 ps,final (g1250_c with trees built without timing; release 1.5),0.0430,0,0.0114,0,0,3609.5,24716,layout_g1250.rst
so_g1250_d,g1250_d,signoff (whole run; rebuilt and record failed on the old views and records),0.047054,0,0.002102,0,0,3609.5,24716,layout_g1250.rst
so_g1250_rec15,g1250_d,signoff (whole run with --record; SIGNOFF PASS),0.047054,0,0.002102,0,0,3609.5,24716,layout_g1250.rst
so_release15,"release 1.1, its ECO, the revised 1.25 GHz grade and the 16-tap derivative (commit 05a3199)",make signoff --release (three passed; the derivative failed goals on its pending power goal alone),0.058626,0,0.004724,0,0,2880.6,19774,signoff_release15.rst
