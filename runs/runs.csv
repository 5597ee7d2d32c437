run,date,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
01,2026-12-20,dfi_subchannel,synthesis,,,,,,2711.4,15268,RD_FIFO_DEPTH 6 (4: 14237 cells; 5: 14583)
02,2026-12-20,dfi_subchannel,placement,327.4,0,,,,,17389,"high; low +540.2, scan +350.2; ideal clocks"
03,2026-12-20,dfi_gearbox,SRAM route trial (R90),,,,,3942,,,subchannel 0's five SRAMs turned R90: markers on the M4 pin rows; R90 rejected
04,2026-12-20,dfi_gearbox,SRAM route trial (R0),,,,,0,,,"same trial upright: 1786 nets clean; R0 adopted, strip 30.24 um"
05,2026-12-20,dfi_gearbox,placement,302.7,0,,,,28710,20666,"high; low +304.6, scan +304.6; top utilization 49.2% (target 52%)"
06,2026-12-20,dfi_subchannel,clock tree,346.6,0,9.8,,,3488,18770,high SS on estimated wires; one root buffer each on dfi_clk and ring_clk brings the trees to the PHY tree for scan; 1083 hold buffers
07,2026-12-20,dfi_subchannel,routed and signed off,345.0,0,10.0,0,0,3500.4,19193,"sign-off FAIL: gatesim (random start state, synth too), structure (ring word bits), record; setup +353.0 and hold +8.9 ps at sign-off; all layout checks pass"
08,2026-12-20,dfi_subchannel,whole sign-off,353.0,0,8.9,0,0,3500.4,19193,SIGNOFF PASS after the bench judged no output before reset and the unused ring bits were listed; recorded
09,2026-12-20,dfi_subchannel,GDS,330.2,0,10.1,0,,,,"core sized after the scan swap: 96.6 x 59.9 um, 54.0% at placement start (was 62.3%); low +524.6, scan +964.3"
10,2026-12-20,dfi_subchannel,whole sign-off,335.1,0,9.6,0,0,3502.0,19473,SIGNOFF PASS on the core sized after the scan swap; recorded
20,2026-12-20,dfi_gearbox,clock trees,200.7,0,-35.5,,,,,"trunks of BUFx16f every 180 um; PHY partition pins on their taps, DFI and ring one hop up; SRAM clocks on leaf copies; scan branches in step at 597 ps at SS"
21,2026-12-20,dfi_gearbox,global route,175.2,0,-15.4,0,,,,"strip 30 -> 45 um after 10,568 congested gcell edges (M6 at 90%); top utilization 33.1%"
22,2026-12-20,dfi_gearbox,final,215.1,0,-11.1,0,59,29429,28782,"high SS setup, scan FF hold; router markers 443 -> 162 -> 100 -> 24; hold misses only at PHY ports"
23,2026-12-20,dfi_gearbox,sign-off (whole run stopped before its end),215.1,0,-11.5,0,0,29429,28782,"FAIL so far: structure (5 lockup latches), crossings, ir 1.27%, parasitics and electrical (3,024 unbuffered PHY ports, test_mode slew 0.94 ns), slack (PHY input hold), gatesim final test=errors; routing, lvs, equiv, rtl pass"
24,2026-12-20,dfi_gearbox,clock trees (repair stopped),112.8,0,-48.7,,,,,"PHY band of 6 rows, 3,024 PHY port buffers; hold repair hit the 50% cell cap at 14,018 cells (hold TNS -1.4 ns); ring taps 668/598/540 ps brought into step"
25,2026-12-20,dfi_gearbox,final and layout checks,54.7,0,6.2,0,236,33500,38980,"HOLD_BUFFER_PERCENT 65 (14,153 hold cells); parasitics, electrical, crossings pass; slack FAIL hold -2.0 ps at phy0_rddata (low FF); routing FAIL 73 at partition pin rows (abstract M5 obstruction over pins); ir not judged (two floating M6 pin shapes)"
26,2026-12-20,dfi_gearbox,partial sign-off,54.7,0,-2.0,0,,33500,38980,"gatesim, parasitics, electrical, crossings pass; grid (floating band pins), placement (check stopped), slack (hold -2.0 ps), routing (73 at pin rows) fail"
27,2026-12-20,dfi_subchannel,sign-off,337.5,0,9.5,0,0,3500.8,19247,"SIGNOFF PASS, 27 checks; south pin row with 21 supply gaps; abstract LEF rebuilt from exact shapes (8,482 rectangles)"
28,2026-12-20,dfi_gearbox,sign-off,178.4,0,3.7,0,0,4629,44668,"SIGNOFF PASS, 29 checks; 10-row PHY band, M5 stubs fed from M7, channel rows; DRC on 106 of 528 windows; own flat timing fails in scan and capture (hold -84.4 ps)"
29,2026-12-20,dfi_gearbox,sign-off,160.0,0,11.8,0,0,4632,45365,"SIGNOFF PASS, 29 checks; partition DFI and ring clock pins on their taps; ring top skew 15.2 ps; flat capture hold -67.0 ps (TNS -13.2 ns)"
30,2026-12-20,dfi_gearbox,routed and flat timing,170.8,0,11.1,0,15,,,"ring and scan clocks above the middle, scan_clk at the notch corner, 7-row band, 36 um strip (die 43,833 um2); 11,425 hold cells; flat scan hold -51.3 ps at SS, skew over every tree 109.4 ps"
31,2026-12-20,dfi_gearbox,routed and flat timing,,0,,0,15,,,"partition pins off the leaf trees, balanced by the partition's latency; 9,130 hold cells; flat scan hold +11.2 ps at SS and -6.3 ps at FF, skew over every tree 70.0 ps"
32,2026-12-20,dfi_subchannel,sign-off,336.3,0,18.8,0,0,3715,,"HOLD_MARGIN 20; SIGNOFF FAIL on electrical (10 nets 8 ps over the slew limit); top flat scan hold -6.4 ps at FF"
33,2026-12-20,dfi_subchannel,sign-off,327.1,0,18.9,0,0,3720.2,,"repair keeps 10% of each slew limit in hand; SIGNOFF PASS, 27 checks; surviving mutant shown equivalent at the ports"
34,2026-12-20,dfi_gearbox,sign-off,175.6,0,11.5,0,38,3630.4,,"trees in step at SS, overshooting delay cells taken out; SIGNOFF FAIL on drc (38 V4 pairs at partition pins) and the die-area goal; flat scan hold -16.0 ps at FF"
35,2026-12-20,dfi_gearbox,sign-off,175.3,0,11.6,0,0,3630.3,,"V3-V5 covered over the partition's pin bands; SIGNOFF OPEN, 28 checks, only the die-area goal (43,833 um2) open; flat scan and capture hold -15.9 ps at FF"
37,2026-12-21,dfi_subchannel,sign-off,327.1,0,10.8,0,0,3806.6,,"hold ECO on release 1.0's routed partition against the boundary skew budget (85/55/40 ps at SS/TT/FF); 1,060 hold buffers, no start cell moved or removed; SIGNOFF PASS, 28 checks"
38,2026-12-21,dfi_gearbox,sign-off,175.4,0,11.6,0,0,3630.3,,"top on the ECO partition, layout of release 1.0 (no cell added); flat timing passes every mode at SS and FF with the hand-off constraints; 15 router markers at the notch ports (listed); SIGNOFF FAIL on the die-area goal alone (29 checks pass), whose pending row then got the run's own key"
39,2026-12-21,dfi_subchannel,sign-off,236.1,0,10.8,0,0,3806.6,,"DDR5-8800 grade (909 ps) on release 1.1's ECO partition, no change; SIGNOFF OPEN, 21 checks pass, the bench-driven checks open because the locked bench runs its clocks at 908 ps while counting 909; all 8 pass at 908 ps (IR 0.14%, 8.38 mW)"
39,2026-12-21,dfi_gearbox,sign-off,84.4,0,11.6,0,0,3630.3,,"DDR5-8800 grade on release 1.1's top, no change; flat setup +85.1 ps at SS, hold +11.6 ps at FF; timed switch 15.893/13.453 ns; gating 160 of 160; at 908 ps 352.4 Gb/s, IR 1.18% VDD, 229.4 mW; SIGNOFF OPEN on die area and the bench-driven checks"
40,2026-12-21,dfi_subchannel,sign-off,236.1,0,10.8,0,0,3806.6,,"DDR5-8800 grade with the bench at exactly 909 ps (454/455 ps halves) and its own clock check; release 1.1's ECO partition, no change; SIGNOFF PASS, 27 checks; 352.0 Gb/s, 8.37 mW, IR 0.14%; DDR5-8000 sign-off repeated (PASS, record 18 of 18)"
40,2026-12-21,dfi_gearbox,sign-off,84.4,0,11.6,0,0,3630.3,,"DDR5-8800 grade with the bench at 909 ps on release 1.1's top, no change; SIGNOFF OPEN on die area alone (28 checks pass, levels reading the partition's PASS); 352.0 Gb/s; IR 1.18% of 0.70 V, 1.31% of 0.63 V (risk); 229.2 mW; timed switch 16.267/13.590 ns; DDR5-8000 sign-off repeated (OPEN on die area, record 18 of 18)"
41,2026-12-21,dfi_subchannel,sign-off,327.1,0,10.8,0,0,3806.6,,"release 1.1's ECO partition, no change; its sign-off run again under release 1.3's top bench (gated SRAM wrapper in its bench files): PASS at DDR5-8000 (29 checks) and DDR5-8800 (28 checks, setup +236.1 ps); IR 0.76 / 0.83 mV VDD"
41,2026-12-21,dfi_gearbox,sign-off,163.7,0,1.8,0,0,3697.2,10891,"release 1.3: new top on the ECO partition with SRAM clock gates, DFI input trees, strip M6 pairs, notch clearance and 28 spare groups (layout 41h of five); SIGNOFF OPEN on die area alone at both grades (28 checks pass; DDR5-8800 setup +72.7 ps); 154.6 mW at DDR5-8000 (214.2 before) and 163.2 mW at DDR5-8800 (229.2); SRAMs' Liberty share 50.7 mW (110.3 before); IR with every SRAM on 0.78% of 0.63 V at DDR5-8800; 0 router markers; 10,791 hold cells (10,348 before)"
42,2026-12-22,dfi_subchannel,sign-off,348.9,0,11.3,0,0,3774.8,15235,"release 1.4: mended update, clear and FREQ handshakes; partition laid out anew with its outline held at 98.766 x 62.1 um and its scripted hold ECO (774 buffers); SIGNOFF PASS at DDR5-8000 (28 checks) and DDR5-8800 (27 checks, setup +257.9 ps), records written; 7.54 / 8.26 mW"
42,2026-12-22,dfi_gearbox,sign-off,187.5,0,9.9,0,0,3723.5,10913,"release 1.4: top laid out anew with release 1.3's flow on the new ECO partition; SIGNOFF OPEN on die area alone at both grades (28 checks pass; DDR5-8800 setup +96.5 ps); 154.6 / 163.3 mW; skew over every tree 73.6 / 79.2 ps at SS, met; timed switch clean; mode-file flat timing capture hold -6.6 ps at FF, listed"
43,2026-12-22,dfi_subchannel,sign-off,348.0,0,7.2,0,0,3785.7,15235,"release 1.5: mode constraints read once each stage's wires are estimated or extracted; partition redone from its clock tree on with its scripted hold ECO (790 buffers); SIGNOFF PASS at DDR5-8000 (28 checks) and DDR5-8800 (27 checks, setup +257.0 ps), records written; 7.57 / 8.30 mW"
43,2026-12-22,dfi_gearbox,sign-off,115.5,0,8.1,0,0,3765.5,10914,"release 1.5: top laid out anew with the mended flow on the new ECO partition; SIGNOFF OPEN on die area alone at both grades (28 checks pass; DDR5-8800 setup +24.5 ps); 154.9 / 163.6 mW; flat timing with the top's mode files meets hold at FF (+5.5 / +1.4 ps; -6.6 ps in the capture setting on release 1.4's layout); 11,589 hold cells"
