20: the flow's extraction against sign-off's
==========================================

The post-route repair of run 16 held the top to bounds that made up for a gap between
the flow's extraction and sign-off's. This run measured that gap on the release 1.1
layout (run 16's ``build/rtu_top/13_eco.def``, the DEF that sign-off of the release
read) and moved the flow's extraction towards sign-off. The top was not rebuilt. Every
figure below comes from sessions that read ``13_eco.odb`` at the slow corner with the
functional SDC alone, as sign-off does.

Diagnosis
---------

Sign-off extracts with OpenROAD and the kit's ``rcx_patterns.rules``, with the cut
resistances of the kit's RC script set on the technology (``parasitics/SS.tcl``). SS,
TT and FF are one SPEF on ASAP7. The flow's extraction reads the same rules. With
sign-off's own SPEF read into the flow's timer, the 50 worst setup endpoints came
within -2.8 to +3.0 ps of sign-off (mean +0.2 ps), so the timers agree and the gap lies
in the parasitics.

Net by net, the flow's wire resistance equals sign-off's per micron on every layer. Its
vias read about 0.6 ohm less each (17.0 against 17.7 ohm on V2 and V3), 1.3% of a net's
resistance. The capacitance is 8.8% higher over the whole top. A fit of each net's
capacitance to its length by layer gives 0.236 fF/um on M2 against sign-off's 0.198
(+19%), 4 to 6% more on M3 to M5, and 2 to 4% less on M6 and M7. The Elmore delay to the
sink is about the same, because the flow places less of its charge at the far end.

By net set (flow over sign-off, means of the ratios):

=========================  =====  =======  =======  ===========
net set                    nets   C ratio  R ratio  delay ratio
=========================  =====  =======  =======  ===========
operand                    22346    1.105    0.987        0.981
outputs                     1368    1.185    0.985        1.048
scan_out                       4    1.179    0.985        1.002
=========================  =====  =======  =======  ===========

The operand broadcast counts every net from the ``u_operand`` registers through buffers
and inverters to the tiles' ``op_*`` pins. By dominant layer (from the DEF's wiring) and
routed length, over all three sets:

=========  ==========  =====  =======  =======  ===========
layer      length      nets   C ratio  R ratio  delay ratio
=========  ==========  =====  =======  =======  ===========
M2         0-10 um      2276    1.301    0.982        1.064
M2         10-25 um     2087    1.153    0.989        1.000
M2         25-50 um     2718    1.135    0.988        1.044
M2         50-100 um     161    1.127    0.988        1.074
M3         0-10 um      1350    1.133    0.980        0.973
M3         10-25 um     1241    1.079    0.991        0.966
M3         25-50 um     1160    1.074    0.991        0.988
M3         50-100 um      62    1.097    0.990        1.033
M4         0-10 um       752    1.096    0.984        0.927
M4         10-25 um     2669    1.076    0.988        0.932
M4         25-50 um     2059    1.076    0.988        0.982
M4         50-100 um     136    1.078    0.987        1.024
M5         0-10 um       141    1.092    0.978        0.960
M5         10-25 um      476    1.085    0.988        0.957
M5         25-50 um     1184    1.076    0.989        0.986
M5         50-100 um     321    1.080    0.991        0.957
M6         0-10 um        89    1.081    0.979        0.958
M6         10-25 um     1160    1.067    0.983        0.962
M6         25-50 um     2030    1.051    0.985        0.978
M6         50-100 um     276    1.035    0.986        0.985
M7         10-25 um       89    1.037    0.984        0.936
M7         25-50 um      798    1.029    0.987        0.933
M7         50-100 um     479    1.019    0.989        0.927
=========  ==========  =====  =======  =======  ===========

On the path into ``u_tile_4/op_ray[121]`` (19 nets) the flow read 76.1 fF against
72.9 fF, and 7.3 ps less slack. The extra load on the small buffers, not the wire
delay, is what costs the time.

The M2 excess follows the extraction's reach. With ``-context_depth 1`` the M2 fit
matched sign-off to 0.002 fF/um and the total fell to +1.6%, but the paths then read
6.7 ps better than sign-off on average. A reach of two layers and two tracks came closest.

Fix
---

``tools/layout_options.tcl`` gives the extraction ``-context_depth 2 -cc_model 2`` on
top of ``-for_timing``. The flow's RC script, the rules and ``flow/open.tcl`` are as
they were.

=========================  ==============  ===========  ===================
flow extraction            worst slack     mean diff    within 3 ps (of 50)
=========================  ==============  ===========  ===================
``-for_timing`` (release)  +1.7 ps         -8.8 ps      3
``-context_depth 1``       n/a             +6.7 ps      5
``-context_depth 2``       n/a             -6.5 ps      5
``-cc_model 1``            n/a             +13.0 ps     4
depth 2, 2 tracks (new)    +8.4 ps         -2.0 ps      32
sign-off's SPEF read       +9.2 ps         +0.2 ps      47
=========================  ==============  ===========  ===================

Sign-off read +9.1 ps on ``u_tile_4/op_ray[121]``. The 50 worst setup endpoints at SS,
slack in ps, sign-off's from ``timing/func/SS/sta.tsv`` of the release:

==  ======================================================================  ========  ===========  ======  ==========  ======
#   endpoint                                                                sign-off  flow before  diff    flow after  diff
==  ======================================================================  ========  ===========  ======  ==========  ======
1   ``u_tile_4/op_ray[121]``                                                     9.1          1.7    -7.3         8.4    -0.7
2   ``u_tile_4/op_ray[79]``                                                     14.0          9.1    -5.0        16.8    +2.8
3   ``u_tile_4/op_err[2]``                                                      14.1          2.3   -11.8         9.2    -5.0
4   ``u_tile_4/op_matrix[220]``                                                 15.1          9.0    -6.1        18.1    +3.0
5   ``u_tile_4/op_ray[151]``                                                    15.7          9.6    -6.1        17.7    +2.0
6   ``u_tile_4/op_ray[45]``                                                     15.8         12.6    -3.2        20.4    +4.6
7   ``u_tile_4/op_ray[36]``                                                     16.1         10.2    -5.9        16.8    +0.8
8   ``u_tile_4/op_ray[114]``                                                    16.4          9.4    -7.0        16.2    -0.2
9   ``u_tile_0/op_matrix[3]``                                                   17.1          6.1   -11.0        14.2    -2.9
10  ``u_tile_4/op_ray[160]``                                                    17.2          8.0    -9.2        15.8    -1.4
11  ``u_tile_0/op_matrix[382]``                                                 17.6          7.8    -9.9        15.8    -1.8
12  ``u_tile_4/op_ray[177]``                                                    17.7          9.0    -8.7        14.4    -3.4
13  ``u_tile_4/op_ray[125]``                                                    18.2         11.0    -7.2        18.6    +0.4
14  ``u_tile_4/op_err[29]``                                                     18.2          8.1   -10.2        15.9    -2.4
15  ``u_tile_4/op_ray[28]``                                                     18.4         12.1    -6.3        19.4    +1.0
16  ``u_tile_4/op_ray[66]``                                                     18.8          7.6   -11.2        15.1    -3.7
17  ``u_tile_4/op_matrix[152]``                                                 19.0         10.5    -8.5        18.1    -0.9
18  ``u_tile_4/op_ray[90]``                                                     19.4         10.2    -9.2        16.6    -2.9
19  ``u_tile_4/op_err[59]``                                                     19.6         10.0    -9.6        16.4    -3.2
20  ``u_tile_4/op_ray[144]``                                                    19.7         11.7    -8.0        19.6    -0.1
21  ``u_tile_4/op_matrix[287]``                                                 19.7          8.6   -11.1        15.4    -4.4
22  ``u_tile_4/op_ray[74]``                                                     19.8         10.5    -9.3        17.4    -2.4
23  ``u_tile_4/op_ray[33]``                                                     19.8          8.0   -11.8        13.7    -6.1
24  ``u_tile_4/op_ray[80]``                                                     19.9          9.7   -10.1        16.8    -3.1
25  ``u_tile_4/op_ray[127]``                                                    20.2         12.1    -8.1        17.2    -3.0
26  ``u_bank_arbiter.g_bank[1].g_entry[1].entry_data[246]$_SDFF_PP0_/D``        20.4         13.9    -6.5        17.7    -2.7
27  ``u_tile_0/op_matrix[12]``                                                  20.5          9.7   -10.8        16.2    -4.3
28  ``u_tile_4/op_ray[17]``                                                     20.5          7.7   -12.8        13.4    -7.1
29  ``u_tile_4/op_ray[185]``                                                    20.5          9.5   -11.0        16.8    -3.8
30  ``u_tile_4/op_ray[146]``                                                    20.8          8.8   -11.9        14.8    -6.0
31  ``u_tile_4/op_ray[171]``                                                    20.9          9.4   -11.5        15.6    -5.3
32  ``u_tile_4/op_ray[89]``                                                     20.9         12.0    -8.9        20.1    -0.8
33  ``u_merge.u_output_gate.u_icg/ENA``                                         21.2         19.4    -1.8        22.7    +1.4
34  ``u_tile_0/op_matrix[114]``                                                 21.6          9.5   -12.1        16.1    -5.5
35  ``u_tile_0/op_matrix[177]``                                                 21.7         12.3    -9.3        18.9    -2.7
36  ``u_tile_0/op_matrix[108]``                                                 21.9         14.3    -7.7        23.1    +1.2
37  ``u_tile_4/op_ray[178]``                                                    22.0         12.8    -9.2        20.2    -1.8
38  ``u_merge.u_output_gate.u_icg_copy1/ENA``                                   22.1         20.2    -1.9        23.4    +1.4
39  ``u_tile_4/op_ray[18]``                                                     22.1         13.0    -9.1        23.1    +1.0
40  ``u_tile_4/op_err[12]``                                                     22.3         14.2    -8.1        21.4    -1.0
41  ``u_tile_4/op_err[22]``                                                     22.4         12.7    -9.7        20.2    -2.2
42  ``u_tile_4/op_ray[32]``                                                     22.4         11.7   -10.7        19.4    -3.0
43  ``u_tile_4/op_ray[101]``                                                    22.6         12.6   -10.1        20.4    -2.3
44  ``u_tile_4/op_ray[166]``                                                    23.1         14.6    -8.5        21.3    -1.7
45  ``u_merge.buffer_count[2]$_SDFF_PP0_/D``                                    23.1         22.6    -0.5        24.3    +1.2
46  ``u_tile_4/op_matrix[32]``                                                  23.2         12.3   -10.9        19.0    -4.2
47  ``u_tile_0/op_matrix[9]``                                                   23.3          9.0   -14.3        15.5    -7.9
48  ``u_tile_4/op_ray[83]``                                                     23.6         10.1   -13.5        17.1    -6.5
49  ``u_tile_4/op_matrix[10]``                                                  23.8         13.3   -10.4        19.6    -4.2
50  ``u_tile_4/op_ray[110]``                                                    23.9         15.9    -8.0        21.8    -2.1
==  ======================================================================  ========  ===========  ======  ==========  ======

Output reference
----------------

Flat timing picks a tile register as the outputs' reference. On the release its mean
over the block is 421.6 ps against the top's 429.0 ps, and the chosen register
(early 389.6 ps, late 453.5 ps) has its early arrival 18 ps before the top's reference
(Port budgets in the floorplan document). ``constraints/rtu_top.eco.sdc`` now gives the
``clk`` outputs that 18 ps in place of the 30 ps margin, and no longer bounds the paths
into the tiles at 640 and 600 ps.

Not checked or open
-------------------

- The top was not rebuilt with the new options, so the repair's result, sign-off and
  flat timing on such a layout are untried.
- 18 of the 50 endpoints still lie more than 3 ps from sign-off (-7.9 to +4.6 ps), and
  the chosen reach is a fit to this layout, not a match of the two extractors' models.
  The repair's 5 ps setup margin covers the optimistic side seen here.
- The top reference's early arrival (407.6 ps) is taken as 0.95 of its latency and was
  not reported. The tile's SPEF for the flat reading came from the current tile sign-off
  folder, not from the release.
- The via resistance (0.6 ohm a via under sign-off's) was left as it is.
