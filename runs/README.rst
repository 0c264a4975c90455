====
Runs
====

1 Table of runs
===============

Each run that decided something is listed below, with the stage it reached
and its figures. WNS, TNS and hold are at the slow corner (slow_1p08V_125C,
5% OCV) unless the record says otherwise; area is standard-cell area.
A stage of cts or grt gives the flow's own estimate, and signoff the
sign-off figures at maximum RC. Fast-corner hold at the SRAM pins rests on
the SRAM's -55 C view, so those figures in the records are estimates.

======================== ======== ============== ========= ========= ========= ========== ====== =========== =============
Run                      Commit   Level          Stage     WNS (ns)  TNS (ns)  Hold (ns)  GR OF  DRC         Area (um2)
======================== ======== ============== ========= ========= ========= ========== ====== =========== =============
cir_slice_place          1410f6f  cir_slice      place     +0.100    0.000     n/a        n/a    n/a         272,710
cir_slice_clock_root     0f283c0  cir_slice      cts       +0.229    0.000     +0.077     n/a    n/a         301,626
cir_slice_grt_chains     0f283c0  cir_slice      grt       -0.223    -0.718    +0.135     0      n/a         303,415
cir_slice_signoff_1      d54ed43  cir_slice      signoff   -0.069    -0.176    +0.031     0      0           302,898
cir_slice_signoff_2      4f40e8e  cir_slice      signoff   -0.003    -0.003    +0.207     0      0           304,647
cir_slice_signoff_3      4f39921  cir_slice      signoff   +0.013    0.000     +0.201     0      0           304,810
cir_slice_signoff_4      60bad38  cir_slice      signoff   +0.013    0.000     +0.201     0      0           304,810
bimini_cir_place_start   a413520  bimini_cir     place     -9.254    -3707.154 n/a        n/a    n/a         666,077
bimini_cir_place_timing  8681f12  bimini_cir     place     -1.553    -41.461   n/a        n/a    n/a         688,089
bimini_cir_backend       5bb9b13  bimini_cir     cts       -3.343    -880.228  -1.095     n/a    n/a         n/a
bimini_cir_backend       92689c6  bimini_cir     cts       -3.094    -652.578  -1.031     n/a    n/a         837,366
bimini_cir_backend       a1e0039  bimini_cir     grt       -1.891    -184.609  -0.172     755    n/a         854,296
bimini_cir_backend       4f76391  bimini_cir     signoff   -1.788    -236.9    -0.138     755    not run     854,296
bimini_cir_place_timing  b026c54  bimini_cir     place     -0.473    -4.414    n/a        n/a    n/a         689,612
bimini_cir_place_timing  0ccedab  bimini_cir     place     -4.919    -278.655  n/a        n/a    n/a         690,816
bimini_cir_gatesim       9404b57  bimini_cir     synth     n/a       n/a       n/a        n/a    n/a         n/a
bimini_cir_mutants       929155d  bimini_cir     rtl       n/a       n/a       n/a        n/a    n/a         n/a
cir_slice_signoff_5      17a40b5  cir_slice      signoff   +0.211    0.000     +0.214     0      0           303,676
bimini_cir_shakeout      7749595  bimini_cir     grt       n/a       n/a       n/a        9748   n/a         n/a
bimini_cir_columns       16a681a  bimini_cir     place     -0.770    -19.515   n/a        n/a    n/a         691,107
bimini_cir_route         17a40b5  bimini_cir     cts       -1.061    -143.354  +0.105     n/a    n/a         802,281
bimini_cir_route         17a40b5  bimini_cir     grt       -0.663    -11.403   +0.083     74     n/a         818,291
bimini_cir_route         17a40b5  bimini_cir     final     -2.129    -31.629   +0.228     74     4 markers   819,086
bimini_cir_signoff_1     17a40b5  bimini_cir     signoff   -2.565    -60.26    -0.963     74     0           819,329
bimini_cir_signoff_2     590885e  bimini_cir     signoff   -2.565    -60.26    -0.963     74     0           819,329
make_signoff             af321bb  both           signoff   -2.565    -60.26    -0.963     74     0           819,329
bimini_cir_place_repair  0bd4bef  bimini_cir     place     +0.004    0.000     n/a        n/a    n/a         691,372
bimini_cir_clock_balance ce1b1b6  bimini_cir     cts       -0.147    -0.311    +0.114     n/a    n/a         797,411
cir_slice_signoff_6      3412b06  cir_slice      signoff   +0.211    0.000     +0.214     0      0           303,676
bimini_cir_route_3       351cc15  bimini_cir     cts       -0.147    -0.189    +0.078     n/a    n/a         n/a
bimini_cir_route_3       351cc15  bimini_cir     grt       +0.011    0.000     +0.004     0      n/a         n/a
bimini_cir_eco_1         87976b1  bimini_cir     final     -0.127    -0.127    +0.067     0      0 markers   840,377
bimini_cir_signoff_3     87976b1  bimini_cir     signoff   -0.429    -0.75     -0.398     0      0           840,380
bimini_cir_eco_3         e597322  bimini_cir     final     +0.198    0.000     +0.111     0      0 markers   n/a
bimini_cir_signoff_4     e597322  bimini_cir     signoff   -0.074    -0.154    +0.017     0      0           829,840
bimini_cir_signoff_5     26d5873  bimini_cir     signoff   -0.074    -0.154    +0.017     0      0           829,840
clean_signoff_1          5a636ff  both           signoff   -0.074    -0.154    +0.017     0      0           829,840
cir_slice_signoff_7      f639878  cir_slice      signoff   +0.211    0.000     +0.067     0      0           303,676
bimini_cir_signoff_6     f639878  bimini_cir     signoff   +0.061    0.000     -0.098     0      0           828,500
bimini_cir_signoff_7     e74f64a  bimini_cir     signoff   +0.040    0.000     +0.049     0      0           828,301
bimini_cir_signoff_8     e74f64a  bimini_cir     signoff   +0.040    0.000     +0.049     0      0           828,301
clean_signoff_2          d5bc9e6  both           eco       n/a       n/a       n/a        n/a    n/a         n/a
bimini_cir_signoff_9     ea2b3c2  bimini_cir     signoff   +0.053    0.000     +0.050     0      0           828,330
crossing_hold_assertions 50ae291  bimini_cir     rtl       n/a       n/a       n/a        n/a    n/a         n/a
lanes24_sts              08c22ba  bimini_cir     rtl       n/a       n/a       n/a        n/a    n/a         n/a
slice_models             98f95f7  cir_slice      views     n/a       n/a       n/a        n/a    n/a         n/a
rebuild_3c3e9da          3c3e9da  cir_slice      signoff   +0.211    0.000     +0.067     0      0           303,676
rebuild_3c3e9da          3c3e9da  bimini_cir     signoff   -0.470    -1.727    -0.114     0      0           828,662
rebuild_3d17682          3d17682  bimini_cir     signoff   +0.037    0.000     +0.067     0      0           828,506
release_1_0              8aa1674  cir_slice      signoff   +0.211    0.000     +0.067     0      0           303,676
release_1_0              8aa1674  bimini_cir     signoff   +0.059    0.000     +0.039     0      0           828,709
cir_slice_mutants        8540389  cir_slice      rtl       n/a       n/a       n/a        n/a    n/a         n/a
eco1_r3_vss_feed         6a8557e  bimini_cir     eco       n/a       n/a       n/a        n/a    0 (clip)    828,709
eco1_r2_skew             61fde32  bimini_cir     eco       +0.059    0.000     +0.039     n/a    0 markers   n/a
eco1_r4_r5_views         466e0b1  both           views     n/a       n/a       n/a        n/a    n/a         n/a
eco1_r1_hold_cells       32de5fc  bimini_cir     eco       +0.070    0.000     +0.039     n/a    0 markers   819,927
eco1_function            f2fbddc  bimini_cir     rtl       n/a       n/a       n/a        n/a    n/a         n/a
eco1_dev                 21ce03c  bimini_cir     signoff   -0.380    -1.106    +0.202     0      0           839,468
eco1_dev2                e7347ee  bimini_cir     eco       -2.976    -74.691   +0.211     n/a    n/a         n/a
eco1_rel                 e7347ee  both           signoff   +0.059    0.000     +0.039     0      0           828,709
eco1_rel                 5aa0381  bimini_cir     signoff   -2.613    -46.57    +0.048     0      0           833,250
eco1_exp                 5a33d5d  bimini_cir     eco       -0.690    -64.276   +0.197     n/a    n/a         n/a
eco1_exp2                1393a66  bimini_cir     eco       -0.409    -0.932    n/a        n/a    n/a         n/a
eco1_trial1              1b00191  bimini_cir     eco       -0.890    -2.764    n/a        n/a    n/a         n/a
eco1_trial2              cc4bee1  bimini_cir     eco       -0.061    -0.402    n/a        n/a    n/a         n/a
eco1_trial3              a6be0c2  bimini_cir     eco       -0.071    -0.124    n/a        n/a    n/a         n/a
eco1_trial4              70ed80a  bimini_cir     eco       +0.008    0.000     +0.208     n/a    n/a         n/a
eco1_rel2                85ba2c8  both           signoff   +0.059    0.000     +0.039     0      0           828,710
eco1_keep_test           7c409c9  bimini_cir     eco       +0.008    0.000     +0.208     n/a    n/a         n/a
eco1_prev7               7c409c9  bimini_cir     eco       -0.044    -0.044    +0.209     n/a    n/a         n/a
eco1_cont8               0751422  bimini_cir     eco       n/a       n/a       n/a        n/a    n/a         n/a
eco1_diode9              7d55481  bimini_cir     eco       +0.008    0.000     +0.208     n/a    n/a         n/a
eco1_prev8               0751422  bimini_cir     eco       +0.013    0.000     +0.210     n/a    n/a         n/a
release_1_1              6527e00  both           signoff   +0.013    0.000     +0.050     0      0           831,489
r12keep_none             7b32c52  bimini_cir     drt       n/a       n/a       n/a        n/a    0           n/a
r12keep_early            7b32c52  bimini_cir     drt       n/a       n/a       n/a        n/a    0           n/a
r12keep_late             7b32c52  bimini_cir     drt       n/a       n/a       n/a        n/a    0           n/a
fix1_dev                 ab028e3  bimini_cir     eco       +0.070    0.000     +0.057     n/a    n/a         n/a
fix1_signoff             4286913  bimini_cir     signoff   +0.070    0.000     +0.057     0      0           820,098
eco1_dev                 4286913  bimini_cir     eco       -0.088    -0.180    +0.052     n/a    n/a         n/a
eco1_signoff             4286913  bimini_cir     signoff   -0.088    -0.180    +0.052     0      0           831,521
exp_extracted            84c60ad  bimini_cir     eco       -0.082    -0.152    n/a        n/a    n/a         n/a
fix1_rerecord            f66e302  bimini_cir     eco       +0.070    0.000     +0.057     n/a    n/a         n/a
r12rel1                  b0477e5  both           signoff   -0.088    -0.180    +0.052     0      0           n/a
eco1_path_neighbours     e7b581f  bimini_cir     trace     n/a       n/a       n/a        n/a    n/a         n/a
hold1_all                b0477e5* bimini_cir     drt       n/a       n/a       n/a        n/a    2,457       n/a
hold2                    b0477e5* bimini_cir     drt       n/a       n/a       n/a        n/a    434         n/a
hold3                    b0477e5* bimini_cir     drt       n/a       n/a       n/a        n/a    995         n/a
hold4                    b0477e5* bimini_cir     drt       n/a       n/a       n/a        n/a    173         n/a
hold5                    e7b581f  bimini_cir     drt       n/a       n/a       n/a        n/a    108         n/a
hold6                    ef7b6b5  bimini_cir     eco       +0.019    0.000     +0.053     n/a    0           n/a
eco1_hold6_signoff       ef7b6b5  bimini_cir     signoff   +0.019    0.000     +0.053     0      0           831,240
elec2                    d0ff912  bimini_cir     eco       +0.019    0.000     -3.799     n/a    0           n/a
elec3                    bb78a37  bimini_cir     eco       +0.019    0.000     +0.053     n/a    0           n/a
fix1_record3             9a05dbc  bimini_cir     eco       +0.070    0.000     +0.057     n/a    n/a         n/a
eco1_hold6_changes       ef7b6b5  bimini_cir     trace     n/a       n/a       n/a        n/a    n/a         n/a
elec4                    21bc076  bimini_cir     eco       +0.019    0.000     +0.053     n/a    0           n/a
eco1_final_signoff       9a05dbc  bimini_cir     signoff   +0.019    0.000     +0.053     0      0           831,250
eco1_final_clock         35fe30c  bimini_cir     checks    n/a       n/a       n/a        n/a    n/a         n/a
eco1_final_neighbours    35fe30c  bimini_cir     trace     n/a       n/a       n/a        n/a    n/a         n/a
review_patch             3080677  bimini_cir     drt       n/a       n/a       n/a        n/a    0           n/a
elec5                    3080677  bimini_cir     eco       +0.019    0.000     +0.053     n/a    0           n/a
fix1_record4             3080677  bimini_cir     eco       +0.070    0.000     +0.057     n/a    n/a         n/a
rd_release11             b55e3e3  bimini_cir     rtl       n/a       n/a       n/a        n/a    n/a         n/a
rd_patched               b55e3e3  bimini_cir     rtl       n/a       n/a       n/a        n/a    n/a         n/a
bench_before             b55e3e3  bimini_cir     rtl       n/a       n/a       n/a        n/a    n/a         n/a
pbench1                  b55e3e3  bimini_cir     rtl       n/a       n/a       n/a        n/a    n/a         n/a
pfunction                b55e3e3  bimini_cir     rtl       n/a       n/a       n/a        n/a    n/a         n/a
patched_dev              4a262d3  bimini_cir     grt       -1.418    -28.053   +0.091     0      n/a         n/a
patched_dev              4a262d3  bimini_cir     final     -1.482    -16.800   +0.050     0      n/a         n/a
patched_signoff          f300b32  bimini_cir     signoff   -1.482    -16.8     met        0      not ended   n/a
cir_slice_signoff_7      f300b32  cir_slice      signoff   +0.211    0.000     +0.067     0      0           303,680
exp_macc                 4a262d3* bimini_cir     grt       -0.599    -36.310   +0.101     0      n/a         n/a
slice_check              04004a4  cir_slice      final     same      same      same       same   same        same
layout3                  04004a4  bimini_cir     place     -0.124    -0.220    n/a        n/a    n/a         n/a
casefree                 04004a4* bimini_cir     trial     n/a       n/a       n/a        n/a    n/a         n/a
layout5                  5f1d9fa  bimini_cir     place     -1.027    -25.517   n/a        n/a    n/a         n/a
rtl_old                  5f1d9fa* bimini_cir     rtl       n/a       n/a       n/a        n/a    n/a         n/a
rtl_new                  5f1d9fa* bimini_cir     rtl       n/a       n/a       n/a        n/a    n/a         n/a
exp_abc3500              a2df7d4* bimini_cir     synth     n/a       n/a       n/a        n/a    n/a         n/a
exp_abc_norec            a2df7d4* bimini_cir     synth     n/a       n/a       n/a        n/a    n/a         n/a
patched_dev2             a2df7d4  bimini_cir     place     -0.124    -0.220    n/a        n/a    n/a         n/a
patched_dev2             a2df7d4  bimini_cir     cts       -0.863    -31.742   +0.053     n/a    n/a         n/a
patched_dev2             a2df7d4  bimini_cir     grt       -0.924    -12.372   +0.096     0      n/a         n/a
patched_dev2             a2df7d4  bimini_cir     drt       n/a       n/a       n/a        0      0           n/a
layout6b                 a2df7d4  bimini_cir     eco       -1.988    -22.170   -1.133     n/a    n/a         n/a
patched_dev2             dc610d9  bimini_cir     final     -0.575    -1.994    +0.055     0      n/a         n/a
pfunction2               a2df7d4  bimini_cir     rtl       n/a       n/a       n/a        n/a    n/a         n/a
psign2                   dc610d9  bimini_cir     signoff   -0.575    -1.993    +0.055     0      n/a         849,260
exp_noabc                a2df7d4* bimini_cir     grt       -1.234    -6.926    +0.040     0      n/a         n/a
exp_gpl                  4755d9f* bimini_cir     grt       -0.770    -15.072   +0.038     0      n/a         n/a
pdrc2                    dc610d9  bimini_cir     signoff   n/a       n/a       n/a        n/a    0           n/a
pchecks3                 dc610d9  bimini_cir     checks    n/a       n/a       n/a        n/a    n/a         n/a
pviews4                  35f91de  bimini_cir     views     n/a       n/a       n/a        n/a    n/a         n/a
pschecks4                35f91de  bimini_cir     checks    -0.575    n/a       +0.054     n/a    n/a         n/a
exp_comb                 1cb9acd* bimini_cir     grt       -1.496    -14.072   +0.094     0      n/a         n/a
exp_late                 35f91de* bimini_cir     grt       -0.878    -9.765    +0.086     0      n/a         n/a
clk_probe                8e39e57  bimini_cir     trace     n/a       n/a       n/a        n/a    n/a         n/a
slice_spreads            35f91de  cir_slice      views     same      same      same       same   same        same
clock_estimate_probe     0167476  bimini_cir     trace     n/a       n/a       n/a        n/a    n/a         n/a
exp_wire                 35f91de* bimini_cir     grt       -0.913    -7.573    +0.035     0      n/a         n/a
column_probe             0167476  bimini_cir     trace     n/a       n/a       n/a        n/a    n/a         n/a
patched_dev3             718acfa  bimini_cir     place     -0.047    -0.1      n/a        n/a    n/a         n/a
patched_dev3             718acfa  bimini_cir     cts       -0.242    -0.669    +0.083     n/a    n/a         n/a
patched_dev3             718acfa  bimini_cir     grt       -0.913    -7.573    +0.035     0      n/a         n/a
patched_dev3             718acfa  bimini_cir     drt       n/a       n/a       n/a        0      0           n/a
patched_dev3             718acfa  bimini_cir     eco       -0.730    -21.114   -1.268     n/a    n/a         n/a
patched_dev3             718acfa  bimini_cir     eco       -0.638    -6.047    -0.858     n/a    n/a         n/a
patched_dev3             718acfa  bimini_cir     final     -0.652    -4.230    +0.072     0      n/a         n/a
psign3                   718acfa  bimini_cir     signoff   -0.652    -4.230    +0.072     0      n/a         839,830
pdrc3                    718acfa  bimini_cir     signoff   n/a       n/a       n/a        n/a    0           n/a
exp_keep                 76d966f* bimini_cir     place     -1.446    -3.986    n/a        n/a    n/a         n/a
exp_keep                 76d966f* bimini_cir     cts       -0.933    -2.627    +0.082     n/a    n/a         n/a
exp_keep                 76d966f* bimini_cir     grt       -0.254    -0.504    -0.161     0      n/a         n/a
synth_check              d0c38f1  bimini_cir     synth     same      same      same       same   same        same
cone_probe               d0c38f1  bimini_cir     trace     +0.02     0.00      n/a        n/a    n/a         n/a
rtl_synth                d0c38f1* bimini_cir     rtl       n/a       n/a       n/a        n/a    n/a         n/a
patched_dev4             abc989b  bimini_cir     eco       -0.476    -2.959    n/a        n/a    n/a         n/a
patched_dev4             abc989b  bimini_cir     final     -0.482    -2.753    +0.067     0      n/a         n/a
psign4                   abc989b  bimini_cir     signoff   -0.482    -2.753    +0.067     0      n/a         839,540
rtl_netlist3             335bfff  bimini_cir     rtl       n/a       n/a       n/a        n/a    n/a         n/a
rtl_netlist_bad3         335bfff  bimini_cir     rtl       n/a       n/a       n/a        n/a    n/a         n/a
patched_dev5             dc82bc5  bimini_cir     eco       -0.479    -0.831    -0.823     n/a    n/a         n/a
patched_dev5             dc82bc5  bimini_cir     final     +0.069    0.000     +0.077     0      n/a         n/a
psign5                   dc82bc5  bimini_cir     signoff   +0.069    0.000     +0.077     0      0           839,822
pviews6                  527d427  bimini_cir     views     n/a       n/a       n/a        n/a    n/a         n/a
pviews7                  f52a0a1  bimini_cir     views     n/a       n/a       n/a        n/a    n/a         n/a
pchecks5                 f52a0a1  bimini_cir     checks    n/a       n/a       n/a        n/a    n/a         n/a
pschecks5                f52a0a1  bimini_cir     checks    +0.069    n/a       +0.067     n/a    n/a         n/a
r12rel3                  1b28241  cir_slice      signoff   +0.211    0.000     +0.067     0      0           303,676
r12rel3                  1b28241  bimini_cir     signoff   +0.069    0.000     +0.077     0      0           839,820
r12rel3                  1b28241  bimini_cir     checks    +0.069    n/a       +0.067     n/a    n/a         n/a
patched_dev6             a44b29d  bimini_cir     eco       +0.051    0.000     +0.067     n/a    n/a         n/a
r12rel4                  a44b29d  cir_slice      signoff   +0.211    0.000     +0.067     0      0           303,676
r12rel4                  a44b29d  bimini_cir     signoff   +0.051    0.000     +0.067     0      0           839,715
r12rel4                  a44b29d  bimini_cir     checks    +0.051    n/a       +0.067     n/a    n/a         n/a
======================== ======== ============== ========= ========= ========= ========== ====== =========== =============

A commit marked * ran with trial scripts on that commit, not committed as
they ran; ``runs/eco1_r12.rst``, section 9, gives each trial's rule, and
``runs/resets_patch.rst`` (sections 4, 6 and 8) those of the patched top's
trials. ``patched_dev3``'s eco rows are round 0, on the extracted routed layout
before any repair, and round 1, with hold in the worst scene (shift, slow);
``patched_dev4``'s and ``patched_dev5``'s eco rows are round 1 (hold of
``patched_dev5`` in shift at slow; ``patched_dev4``'s round-1 hold was not
kept), and the final rows and ``psign4`` give hold at fast, the worst
scene. ``exp_keep``'s hold is at fast. ``cone_probe``'s figures are on
placement estimates for the changed nets. ``rtl_synth``, ``rtl_netlist3``
and ``rtl_netlist_bad3`` are the rtl check alone on the synthesized netlist
(the first with a scratch configuration), and ``psign4`` ran at dc82bc5
on ``patched_dev4``'s database, given by the configuration's ``top_odb``
entry, which 335bfff commits, and without the variant that it adds.
``psign5`` is the whole run with ``--record`` on ``patched_dev5`` (commit
of the layout; configuration of 335bfff), ``pviews6`` the views try that
stopped at the spread table, and ``pschecks5``'s figures are the flat
timing check's worst setup and hold over both levels (its block model,
clock tree and offsets checks had not ended when it was recorded). ``pdrc2`` is the drc check that ``psign2`` left out, run on its own, and
``pschecks4``'s WNS and hold are the flat timing check's worst setup and
hold over both levels. ``r12rel3`` is the clean-checkout ``make
signoff`` with ``--record`` and ``make handoff`` at 1b28241
(``runs/release_1_2_run3.rst``): its hold figures are at fast, the worst
corner, and its checks row gives the flat timing check's worst setup and
hold; its block model check failed at one port. ``slice_check`` reads
"same" where its result equals the slice's earlier build byte for byte. ``layout6b`` is patched_dev2's first eco run,
stopped after round 1, whose figures it gives. The
DRC column of the hold trials gives the patch route's violations when the
trial was stopped (0 where the route ended clean).
