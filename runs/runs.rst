.. ----------------------------------------------------------------------------
.. runs.rst    Table of implementation runs
.. ----------------------------------------------------------------------------

=======================
dedup_engine: Run Table
=======================

Each row is one run of the flow. Timing is at SS (0.63 V, 100 C). Hold,
overflow and DRC count are blank where the run stopped before the stage that
measures them.

Area is the cell area at synthesis and the area of cells and macros after
placement. Run 6 is on the 300 x 200 um trial outline, and runs 7 to 12 on
the fixed outline of 283.5 x 189 um. Hold is at FF. Sign-off rows give the
sign-off command's own figures, with cells and area from its placement
check. Run 11 stopped in global routing. Run 12 is the ECO's own figure, before a
final stage that crashed. Runs 13 to 15 are the second pass's stages, run
16 its sign-off before the hold, slew and clock-slew swaps of the ECO, and
run 17 its sign-off after them. Runs 18 to 21 are the third pass, whose
extracted routed database (run 21) still missed clock pin slew, slew and
insertion delay, and runs 22 and 23 the fourth pass, stopped after global
routing. Runs 24 to 26 are run A, the first clean-checkout run of ``make
signoff``, runs 27 to 29 run C, its restart from the clock tree, and run 30 (kit ECO)
the sign-off of the kit-update ECO of run C's database, on the updated
extraction. Runs 31 to 33 are run D, the second clean-checkout run, stopped
after the frozen sign-off, and runs 34 to 37 run E, the third, with the kit
ECO's sign-off as run 37. Run 38 is run F's frozen sign-off, a test of the
routed repair stage on run E's database that was not recorded, and runs 39
to 42 are run G, the clean-checkout run of record: its databases up to the
swap ECO are byte for byte those of run E, so its clock tree and global
route rows repeat run E's figures. Runs 43 to 47 are run H, release 1.1's
first gated run at ``ab78878``, which stopped in its swap ECO on a setup
miss; row 47 is the swap ECO's own extraction after its SLVT swaps, not a
sign-off. Runs 48 to 53 are run I at ``1ec833b``, whose routed-repair
scripts came from ``c8d0d86``; row 53 is its routed trim on the extraction,
and its tree put 180 ``clk`` registers behind the control gate, so it is not
a valid design. Runs 54 to 60 are run S at ``9daa0f9``, moved to ``aa2a1cb``
after its swap ECO stopped; row 59's DRC count is the router's markers, and
row 60 its frozen sign-off. Runs 61 and 62 are run T at ``07f222f``, which
took run S's databases up to the detailed route and ran the swap ECO and
everything after it again, and run 63 the sign-off of run T's kit-update
ECO at ``725ef15``. Runs 64 to 71 are run U: its tree stage at ``474dbea``
on run T's placement, a first global route at ``474dbea`` (row 65) whose
detailed route was stopped, a second at ``6781356`` with the same routes
and timing, then the detailed route, the swap ECO and everything after it at
``5130aeb``, and the kit-update ECO from its setup stage on at ``3c66768``;
rows 70 and 71 are the two sign-offs of one ``make signoff`` at ``3c66768``
on that build. Runs 72 and 73 are run V, from an empty build at
``4adfe84`` (trunk at 0.16 um), stopped after its frozen figures. Runs 74 to
78 are run W at ``507022c`` (M3 keep-outs), from run V's global route: rows
74 to 77 its frozen design, row 78 its kit ECO's routed trim, whose
sign-off was stopped. Row 79 is run X's kit ECO trim at ``41ab6a5`` and
row 80 run Y's at ``6d5905f``, on run W's frozen database; row 81 run Y's ECO sign-off.

==  ========  ===========  ========  ===========  =========  ====  ===  ====  ========  ===========  ===================
#   Commit    Stage        WNS (ps)  TNS (ps)     Hold (ps)  Ovfl  DRC  Ways  Cells     Area (um2)   Record
==  ========  ===========  ========  ===========  =========  ====  ===  ====  ========  ===========  ===================
1   28d7c7d   synthesis                                                 16    139,267   17,604       01_first_synthesis
2   28d7c7d   synthesis                                                 8     100,248   12,853       01_first_synthesis
3   a0ef9a0   placement    -392.0    -933,214                           8     98,692    25,892       02_placement
4   a3ff0b4   placement    -41.9     -42,601                            8     98,548    25,877       02_placement
5   9d12c10   placement    -44.0     -29,001                            8     98,796    25,898       02_placement
6   8bcec3a   clock tree   +2.1      0            +6.3                  8               26,432       03_clock_tree
7   8bcec3a   placement    -933.0    -6,865,975                         8     99,141    26,123       04_first_full_pass
8   8bcec3a   clock tree   +0.6      0            +7.3                  8               26,654       04_first_full_pass
9   8bcec3a   glob. route  -25.5     -474                    0          8               26,665       04_first_full_pass
10  659a749   sign-off     -35.3     -766         -9.3       0     0    8     103,796   26,448       04_first_full_pass
11  ba3a039   placement    -13.2     -172                               8     98,848    26,072       04_first_full_pass
12  69f9b10   ECO          +40.0     0                                  8                            04_first_full_pass
13  7c540a4   placement    -13.2     -174                               8     98,938    26,086       05_second_pass
14  7c540a4   clock tree   +1.4      0            +7.7                  8               27,752       05_second_pass
15  7c540a4   glob. route  -8.4      -286                    0          8               27,771       05_second_pass
16  2ded672   sign-off     +0.5      0            -15.2      0     0    8     114,768   27,555       05_second_pass
17  9617cfe   sign-off     +0.5      0            +0.3       0     0    8     114,768   27,555       05_second_pass
18  2c555da   placement    -18.9     -105                               8     97,940    25,619       06_closure_passes
19  2c555da   clock tree   +16.3     0            +6.8                  8               26,017       06_closure_passes
20  2c555da   glob. route  +3.4      0                       0          8               26,382       06_closure_passes
21  2c555da   ECO          +0.6      0            +2.6                  8                            06_closure_passes
22  7ae4dfc   clock tree                          +6.5                  8               26,114       06_closure_passes
23  7ae4dfc   glob. route  +0.8      0                       0          8               26,478       06_closure_passes
24  8edf409   clock tree   +17.4     0            +7.6                  8               26,093       07_release
25  8edf409   glob. route  +4.9      0            +10.7      0          8               26,468       07_release
26  8edf409   sign-off     +12.2     0            -4.7       0     0    8     102,174   26,252       07_release
27  c7462fb   clock tree   +17.4     0            +7.6                  8               26,097       07_release
28  c7462fb   glob. route  -7.0      -13          +11.5      0          8               26,469       07_release
29  c7462fb   sign-off     +1.0      0            -1.2       0     0    8     102,181   26,253       07_release
30  c7462fb   kit ECO      +4.4      0            -1.9       0     0    8     102,208   26,255       07_release
31  6b0ce32   clock tree   +16.1     0            +7.6                  8               26,048       07_release
32  6b0ce32   glob. route  -8.7      -17          +14.1      0          8               26,429       07_release
33  6b0ce32   sign-off     +0.7      0            -8.7       0     0    8     101,743   26,213       07_release
34  e4910f4   clock tree   +15.6     0            +6.4                  8               26,157       07_release
35  e4910f4   glob. route  -16.9     -105         +21.0      0          8               26,544       07_release
36  e4910f4   sign-off     +0.4      0            -6.7       0     0    8     102,827   26,328       07_release
37  e4910f4   kit ECO      +3.5      0            +5.7       0     0    8     102,832   26,328       07_release
38  b9fb84a   sign-off     +4.4      0            +5.5       0     0    8     102,828   26,328       08_routed_repair
39  67ae5f5   clock tree   +15.6     0            +6.4                  8               26,157       08_routed_repair
40  67ae5f5   glob. route  -16.9     -105         +21.0      0          8               26,544       08_routed_repair
41  67ae5f5   sign-off     +4.4      0            +5.5       0     0    8     102,828   26,328       08_routed_repair
42  67ae5f5   kit ECO      +4.7      0            +5.7       0     0    8     102,828   26,329       08_routed_repair
43  ab78878   placement    -1.8      -12                                8     97,085    25,920       10_clock_gating
44  ab78878   clock tree   +13.8     0            +9.2                  8               26,681       10_clock_gating
45  ab78878   glob. route  -13.6     -50                     0          8               27,135       10_clock_gating
46  ab78878   det. route                                           0    8                            10_clock_gating
47  ab78878   swap ECO     -2.7      -4                                 8                            10_clock_gating
48  1ec833b   placement    -1.8      -12                                8     97,085    25,920       11_gated_closure
49  1ec833b   clock tree   +13.5     0            +9.3                  8               26,283       11_gated_closure
50  1ec833b   glob. route  -19.7     -58                     0          8               27,121       11_gated_closure
51  1ec833b   det. route                                           0    8                            11_gated_closure
52  1ec833b   swap ECO     +3.7      0                                  8                            11_gated_closure
53  1ec833b   routed trim  +4.6      0                             15   8                            11_gated_closure
54  9daa0f9   placement    -13.1     -167                               8     96,581    25,854       12_control_and_scan_enable
55  9daa0f9   clock tree   +16.4     0            +9.7                  8               26,538       12_control_and_scan_enable
56  9daa0f9   glob. route  -16.9     -136                    0          8               27,017       12_control_and_scan_enable
57  9daa0f9   det. route                                           0    8                            12_control_and_scan_enable
58  aa2a1cb   swap ECO     +0.15     0                                  8                            12_control_and_scan_enable
59  aa2a1cb   routed trim  +4.2      0            +27.4            175  8                            12_control_and_scan_enable
60  aa2a1cb   sign-off     +4.2      0            +5.0             0    8     103,648   26,802       12_control_and_scan_enable
61  07f222f   routed trim  +4.2      0            +27.4            0    8                            12_control_and_scan_enable
62  07f222f   sign-off     +4.2      0            +5.0             0    8     103,648   26,802       12_control_and_scan_enable
63  725ef15   kit ECO      +3.7      0            +5.5             0    8     103,648   26,802       12_control_and_scan_enable
64  474dbea   clock tree   +16.4     0            +9.7                  8               26,535       13_clock_skew
65  474dbea   glob. route  -14.5     -82                     0          8               26,999       13_clock_skew
66  6781356   glob. route  -14.5     -82                     0          8               26,999       13_clock_skew
67  6781356   det. route                                           0    8                            13_clock_skew
68  5130aeb   swap ECO     +0.48     0                                  8                            13_clock_skew
69  5130aeb   routed trim  +3.3      0            +25.2            0    8                            13_clock_skew
70  3c66768   sign-off     +3.3      0            +5.3             0    8     103,515   26,783       13_clock_skew
71  3c66768   kit ECO      +0.7      0            +5.9             0    8     103,516   26,784       13_clock_skew
72  4adfe84   glob. route  -14.5     -82                     0          8               26,999       14_wire_rules
73  4adfe84   det. route                                           0    8                            14_wire_rules
74  507022c   det. route                                           0    8                            14_wire_rules
75  507022c   swap ECO     +0.22     0                                  8                            14_wire_rules
76  507022c   routed trim  +1.87     0            +25.4            0    8                            14_wire_rules
77  507022c   sign-off     +1.87     0            +5.0             0    8     103,515   26,783       14_wire_rules
78  507022c   kit ECO      -41.6     -339         +25.5            0    8                            14_wire_rules
79  41ab6a5   kit ECO      -37.9                  +25.5            0    8                            14_wire_rules
80  6d5905f   kit ECO      +7.2      0            +25.5            0    8     103,515                14_wire_rules
81  6d5905f   sign-off     +7.17     0            +5.1             0    8     103,515   26,785       14_wire_rules
==  ========  ===========  ========  ===========  =========  ====  ===  ====  ========  ===========  ===================
