Runs
====

One row for each run of the flow. WNS and TNS are setup slack at SS with 5 % derates and
20 ps setup uncertainty; hold is at SS and FF. Area is standard-cell area.

===================  ========  ===========  ===============  ========  ========  =========  ========  ======  ==========
Run                  Commit    Level        Stage            WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC     Area (um2)
===================  ========  ===========  ===============  ========  ========  =========  ========  ======  ==========
place_1              a74bd9d   rfc_bank     placement        +10.4     0         --         --        --      5,564
place_1              a74bd9d   nordend_rfc  placement        -64.9     -46.5     --         --        --      --
place_2              e12324b   nordend_rfc  placement        -17.0     -0.656    --         0         --      --
route_1              e12324b   rfc_bank     routed           +10.6     0         +4.4       0         0       6,419
bank_timing_1        e12324b   rfc_bank     sign-off timing  +15.4     0         +6.3       --        --      --
bank_full_1          e12324b   rfc_bank     full sign-off    +15.4     0         +6.3       --        0       6,360
place_3              bcd9a9d   nordend_rfc  placement        -43.0     -2.31     --         --        --      --
route_top_1          bcd9a9d   nordend_rfc  routed           -93.5     -21.6     -0.03      42,086    99,145  --
flat_1               b2545fd   both, flat   func SS/FF       -96.9     -29.0     -0.03      --        --      --
route_2              ff24c0f   rfc_bank     routed           +0.0      0         +4.3       0         0       --
route_top_2          ff24c0f   nordend_rfc  routed           -113.8    -52.9     -19.8      0         785     --
route_top_3          f582980   nordend_rfc  routed           -113.8    -52.9     -19.8      0         785     --
top_full_1           f582980   nordend_rfc  sign-off, part   -123.8    --        -20.8      --        --      --
route_top_4          acd979a+  nordend_rfc  routed           -90.2     -22.8     -21.6      0         118     --
route_top_5          acd979a+  nordend_rfc  routed           -137.7    -41.2     +1.7       0         106     --
route_top_6          acd979a+  nordend_rfc  routed, ECO      -63.7     -14.9     +1.9       0         159     155,852
route_top_7          acd979a+  nordend_rfc  routed, ECO      -138.3    -25.0     +5.0       0         289     --
route_3              acd979a   rfc_bank     routed           +0.0      0         +4.3       0         0       6,469
bank_full_2          acd979a   rfc_bank     full sign-off    +7.3      0         +1.4       --        0       6,469
route_top_8          0ab6912   nordend_rfc  routed, ECO      -65.4     -10.3     +7.3       0         1,300   --
route_top_9          f93ed20+  nordend_rfc  routed, ECO      -63.7     -14.9     +1.9       0         171     --
route_top_10         f93ed20   nordend_rfc  routed, ECO      -63.7     -14.9     +1.9       0         159     155,852
flat_2               f600b6c   both, flat   func SS/FF       -96.4     -24.6     +1.9       --        --      --
top_full_2           f93ed20   nordend_rfc  full sign-off    -87.7     -23.2     +1.5       --        84      --
route_top_11         ab9928e+  nordend_rfc  routed, ECO      -40.6     -3.40     +6.8       0         196     156,144
route_top_12         ab9928e+  nordend_rfc  routed, ECO      -60.0     -13.9     +7.4       0         1,462   156,456
route_top_13         ab9928e+  nordend_rfc  routed, ECO      -16.7     -2.19     +6.2       0         845     156,377
route_top_14         ab9928e+  nordend_rfc  routed, ECO      -34.7     -8.92     +6.0       0         97      156,453
route_top_15         ab9928e+  nordend_rfc  routed, ECO      -34.2     -3.06     +6.1       0         126     156,585
route_top_16         a71c877   nordend_rfc  routed, ECO      -5.9      -0.009    +7.0       0         322     156,593
route_top_17         a71c877+  nordend_rfc  routed, ECO      +0.0      0         +5.9       0         288     156,591
route_top_18         a71c877+  nordend_rfc  routed, ECO      -34.1     -5.98     +7.4       0         102     156,234
route_top_19         a71c877+  nordend_rfc  routed, ECO      -34.1     -5.98     +7.4       0         106     156,234
route_top_20         a71c877+  nordend_rfc  routed, ECO      -5.9      -0.014    +7.0       0         314     156,552
route_top_21         8f8b04b   nordend_rfc  routed, ECO      +0.0      0         +6.3       0         119     156,469
top_se_16            a71c877   nordend_rfc  sign-off timing  +2.1      0         +6.7       --        --      --
top_ir_3             f93ed20   nordend_rfc  sign-off IR      --        --        --         --        --      --
top_ir_4             ab9928e+  nordend_rfc  sign-off IR      --        --        --         --        --      --
top_timing_checks_1  f93ed20   nordend_rfc  sign-off audit   --        --        --         --        --      --
flat_3               8f8b04b   both, flat   func SS/FF       -31.8     -1.11     -20.9      --        --      --
top_full_3           8f8b04b   nordend_rfc  full sign-off    -33.1     -0.222    +5.6       --        34      --
bank_full_3          cdfc36e   rfc_bank     full sign-off    +7.3      0         +1.4       --        0       6,469
timing_agreement_1   8f8b04b   nordend_rfc  flow timing      -32.9     --        +5.6       --        --      --
route_top_22         547f25d+  nordend_rfc  routed, ECO      -19.9     -0.354    +7.4       0         142     156,784
route_top_23         a0b908e   nordend_rfc  routed, ECO      -22.5     -0.186    +7.5       0         11      157,525
top_se_23            a0b908e   nordend_rfc  sign-off timing  -21.4     -0.129    +7.4       --        --      --
route_top_24         4c064ef   nordend_rfc  routed, ECO      -22.5     -0.081    +7.5       0         10      156,770
route_top_25         a381a79   nordend_rfc  routed, ECO      -2.4      -0.003    +7.5       0         0       156,770
route_top_26         a381a79+  nordend_rfc  routed, ECO      -2.4      -0.003    +7.5       0         0       --
route_top_27         a381a79+  nordend_rfc  routed, ECO      -19.5     -0.064    +7.5       0         0       --
route_top_28         f207e01   nordend_rfc  routed, ECO      +2.6      0         +7.5       0         0       156,818
flat_4               faca362   both, flat   func SS/FF       +3.3      0         +4.3       --        --      --
gatesim_final_1      cdfc36e+  both         bench, netlist   --        --        --         --        --      --
gatesim_final_2      faca362   both         bench, netlist   --        --        --         --        --      --
bank_release_1       f207e01   rfc_bank     release bars     +7.3      0         +1.4       --        0       6,469
top_full_4           f207e01   nordend_rfc  full sign-off    +2.6      0         +7.5       --        24      --
handoff_1            faca362   both         hand-off views   --        --        --         --        --      --
route_top_29         e9371fd   nordend_rfc  routed, ECO      -9.7      -0.062    +7.4       0         0       --
route_top_30         e9371fd+  nordend_rfc  detailed route   --        --        --         0         3,279   --
route_top_31         e9371fd+  nordend_rfc  routed, ECO      -48.5     -0.536    --         0         0       --
route_top_32         b519045   nordend_rfc  routed, ECO      +7.3      0         +7.4       0         0       --
bank_full_4          424b351+  rfc_bank     full sign-off    +7.3      0         +1.4       --        0       6,469
bank_release_2       e9371fd   rfc_bank     release bars     +7.3      0         +1.4       --        0       6,469
flat_5               3e231c3   both, flat   func SS/FF       +8.4      0         +4.3       --        --      --
gatesim_final_3      3e231c3   both         bench, netlist   --        --        --         --        --      --
handoff_2            3e231c3+  both         hand-off views   --        --        --         --        --      --
top_full_5           3e231c3   nordend_rfc  full sign-off    +7.3      0         +7.4       --        0       22,221
top_release_1        c4ef878   nordend_rfc  release bars     +7.3      0         +7.4       --        0       22,221
bank_full_5          5881dd6   rfc_bank     full sign-off    +7.3      0         +1.4       --        0       6,469
top_full_6           5881dd6   nordend_rfc  full sign-off    +7.3      0         +7.4       --        0       22,221
flat_6               5881dd6   both, flat   func SS/FF       +8.4      0         +4.3       --        --      --
gatesim_final_4      5881dd6   both         bench, netlist   --        --        --         --        --      --
handoff_3            5881dd6   both         hand-off views   --        --        --         --        --      --
bank_release_3       5881dd6   rfc_bank     release bars     +7.3      0         +1.4       --        0       6,469
top_release_2        5881dd6   nordend_rfc  release bars     +7.3      0         +7.4       --        0       22,221
mutants_1            5881dd6+  both         mutants, bench   --        --        --         --        --      --
top_bench_1          5881dd6+  nordend_rfc  bench, coverage  --        --        --         --        --      --
top_mutants_1        5881dd6+  nordend_rfc  mutants          --        --        --         --        --      --
bank_mutants_1       5881dd6+  rfc_bank     mutants, bench   --        --        --         --        --      --
bench_time_1         a932408   nordend_rfc  bench profile    --        --        --         --        --      --
top_bench_2          a932408+  nordend_rfc  bench            --        --        --         --        --      --
top_bench_3          a932408+  nordend_rfc  bench            --        --        --         --        --      --
top_bench_4          a932408+  nordend_rfc  bench            --        --        --         --        --      --
top_mutants_2        a932408+  nordend_rfc  mutants          --        --        --         --        --      --
bank_mutants_2       a932408+  rfc_bank     mutants          --        --        --         --        --      --
route_top_33         a932408+  nordend_rfc  detailed route   --        --        --         0         5,084   --
route_top_34         d2c7407+  nordend_rfc  routed, ECO      +12.9     0         +7.4       0         0       --
hold_1               a932408+  rfc_bank     sign-off timing  +7.3      0         +5.8       --        --      6,470
route_4              f9ee16f   rfc_bank     routed           +0.0      0         +7.1       0         0       6,482
bank_timing_2        f9ee16f   rfc_bank     sign-off timing  +7.2      0         +6.4       --        --      --
route_top_35         44a3af5+  nordend_rfc  routed, ECO      -31.1     --        +7.1       0         0       --
spare_exp_1          340c7e2+  nordend_rfc  routed, ECO      +2.7      0         +7.9       0         0       --
route_top_36         dc957c8   nordend_rfc  routed, ECO      +10.1     0         +7.9       0         0       --
route_top_37         44adcef   nordend_rfc  routed, ECO      +10.3     0         +7.5       0         0       --
bank_full_6          ca59dc2   rfc_bank     full sign-off    +7.2      0         +6.4       --        0       6,423
flat_7               44adcef   both, flat   func SS/FF       +7.1      0         +7.1       --        --      --
gatesim_final_5      44adcef   both         bench, netlist   --        --        --         --        --      --
spare_trial_1        44adcef   both         spare trial      --        --        --         --        0       --
handoff_4            33807d4   both         hand-off views   --        --        --         --        --      --
top_partial_1        44adcef   nordend_rfc  sign-off, part   --        --        --         --        --      --
route_top_38         99118a0   nordend_rfc  routed, ECO      +7.1      0         +7.4       0         0       --
flat_8               99118a0   both, flat   func SS/FF       +7.0      0         +7.1       --        --      --
gatesim_final_6      99118a0   both         bench, netlist   --        --        --         --        --      --
spare_trial_2        99118a0   both         spare trial      --        --        --         --        0       --
handoff_5            99118a0+  both         hand-off views   --        --        --         --        --      --
top_partial_2        99118a0+  nordend_rfc  sign-off, part   --        --        --         --        --      --
top_partial_3        5a00c97   nordend_rfc  sign-off, part   --        --        --         --        --      --
partner_late_1       9616237   both         bench, RTL       --        --        --         --        --      --
conflict_latency_1   9616237   both         bench, RTL       --        --        --         --        --      --
ready_timing_1       --        --           timing test      -128.1    --        --         --        --      --
partner_late_2       5ee76e3   both         bench, RTL       --        --        --         --        --      --
route_5              5ee76e3   rfc_bank     routed           +0.0      0         +7.1       0         0       6,448
route_top_39         5ee76e3   nordend_rfc  routed, ECO      -3.4      -0.007    +7.4       0         0       --
route_top_40         5ee76e3+  nordend_rfc  routed, ECO      -3.5      --        +7.7       0         0       --
route_top_41         6ed7d61   nordend_rfc  routed, ECO      +5.2      0         +7.7       0         0       --
flat_9               6ed7d61   both, flat   func SS/FF       +3.2      0         +7.1       --        --      --
bank_full_7          6ed7d61   rfc_bank     full sign-off    +10.9     0         +6.4       --        0       6,448
top_full_7           6ed7d61   nordend_rfc  full sign-off    +5.2      0         +7.7       --        0       21,810
gatesim_final_7      6ed7d61   both         bench, netlist   --        --        --         --        --      --
bank_full_8          f1fef91   rfc_bank     full sign-off    +10.9     0         +6.4       --        0       6,448
top_full_8           f1fef91   nordend_rfc  full sign-off    +5.2      0         +7.7       --        0       21,810
bank_release_4       f1fef91   rfc_bank     release bars     +10.9     0         +6.4       --        0       6,448
top_release_3        f1fef91   nordend_rfc  release bars     +5.2      0         +7.7       --        0       21,810
handoff_6            f1fef91   both         hand-off views   --        --        --         --        --      --
metal_spacing_1      3813abb   both         M1-M3 spacing    --        --        --         --        10      --
drc_seed3_1          3813abb   nordend_rfc  sign-off DRC     --        --        --         --        0       --
route_top_42         f4b5688   nordend_rfc  routed, ECO      +1.7      0         +7.7       0         0       --
metal_spacing_2      f4b5688   both         M1-M3 spacing    --        --        --         --        0       --
top_full_9           f4b5688   nordend_rfc  full sign-off    +1.7      0         +7.7       --        0       21,906
bank_full_9          f4b5688   rfc_bank     full sign-off    +10.9     0         +6.4       --        0       6,448
top_full_10          f4b5688   nordend_rfc  full sign-off    +1.7      0         +7.7       --        0       21,906
flat_10              f4b5688   both, flat   func SS/FF       -0.05     -0.00005  +7.1       --        --      --
gatesim_final_8      f4b5688   both         bench, netlist   --        --        --         --        --      --
route_top_43         0bc7b8d   nordend_rfc  routed, ECO      +8.2      0         +7.7       0         0       --
flat_11              0bc7b8d   both, flat   func SS/FF       +5.4      0         +7.1       --        --      --
metal_spacing_3      0bc7b8d   both         M1-M3 spacing    --        --        --         --        0       --
top_slack_1          0bc7b8d   nordend_rfc  sign-off, part   +8.2      0         +7.7       --        --      --
gatesim_final_9      0bc7b8d   both         bench, netlist   --        --        --         --        --      --
===================  ========  ===========  ===============  ========  ========  =========  ========  ======  ==========

Records in this folder: *First synthesis and the sizing parameter*, *First
placement of both levels* (which also covers ``place_2``), *First routed
partition* and *Sign-off timing and layout checks on the routed partition*
(``bank_timing_1`` and ``bank_layout_1``) and *First routed top* (``place_3``
and ``route_top_1``), *First flat timing across both levels* (``flat_1``), *Full
sign-off run on the routed partition* (``bank_full_1``), *Second routed top,
buffered partition ports* (``route_2`` and ``route_top_2``), *First sign-off run
on the top* (``top_full_1``), *Top clock branch, port registers and the
post-route ECO* (``route_top_3`` to ``route_top_10``), *Partition signed off*
(``bank_full_2``), *Flat timing on the final layouts* (``flat_2``), *Full
sign-off run on the top* (``top_full_2``), *AXI pins, fetch return buffers, the
bump-fed grid and the top's timing audit* (``route_top_11`` to ``route_top_21``,
``top_ir_3``, ``top_ir_4``, ``top_timing_checks_1`` and ``top_se_16``), *Flat
timing on the layouts of route_top_21* (``flat_3``), *Full sign-off run on
the top, bump-fed* (``top_full_3``), *The flow's timing against the sign-off
command's* (``timing_agreement_1``), *Closure of the top* (``route_top_22`` to
``route_top_28`` and ``top_se_23``), *Bench runs on the final netlists of both
levels* (``gatesim_final_1``), *Flat timing and the own checks on the layouts
of route_top_28* (``flat_4`` and ``gatesim_final_2``), *Own checks seen to
fail* and *Full sign-off runs on the closed layouts* (``bank_full_3``,
``bank_release_1`` and ``top_full_4``), *The partition pins' own cuts, and
wider lanes for the AXI ready inputs* (``route_top_29`` to ``route_top_32``),
*Flat timing and the own checks on the layouts of route_top_32* (``flat_5`` and
``gatesim_final_3``), *Both levels signed off* (``bank_full_4``,
``bank_release_2``, ``top_full_5`` and ``top_release_1``), *Release 1.0*
(``bank_full_5`` to ``top_release_2``, on a clean clone), *Surviving mutants
and the bench* (``mutants_1``, ``top_bench_1``, ``top_mutants_1`` and
``bank_mutants_1``), *Bench run time* (``bench_time_1``, ``top_bench_2`` to
``top_bench_4``, ``top_mutants_2`` and ``bank_mutants_2``), *Release 1.1
layout: closed abstract, monitor lane, spares and partition hold*
(``route_top_33`` to ``route_top_38``, ``spare_exp_1``, ``hold_1``, ``route_4``,
``bank_timing_2``, ``bank_full_6``, ``flat_7``, ``flat_8``, ``gatesim_final_5``,
``gatesim_final_6``, ``spare_trial_1``, ``spare_trial_2``, ``handoff_4``,
``handoff_5``, ``top_partial_1``, ``top_partial_2`` and ``top_partial_3``), *Fetch
latency under bank conflicts* (``conflict_latency_1`` and ``ready_timing_1``),
*Writeback credit loop* (``partner_late_1`` and ``partner_late_2``), *Layout
with the 13-cycle writeback credit loop* (``route_5``, ``route_top_39`` to
``route_top_41``, ``flat_9``, ``bank_full_7``, ``top_full_7``,
``gatesim_final_7``, and ``bank_full_8``, ``top_full_8``, ``bank_release_4``,
``top_release_3`` and ``handoff_6`` on a clean clone), and *Partition edge
metal and the top's M3 spacing* (``metal_spacing_1``, ``drc_seed3_1``,
``route_top_42``, ``metal_spacing_2``, ``top_full_9``, ``bank_full_9``,
``top_full_10``, ``flat_10`` and ``gatesim_final_8``), and *Outputs timed
against the port registers* (``route_top_43``, ``flat_11``,
``metal_spacing_3``, ``top_slack_1`` and ``gatesim_final_9``). ``handoff_1`` to
``handoff_3`` are described in the integration notes, section Hand-off. A
``+0.0`` setup figure is the flow's own report, which prints met slack as zero.
The DRC column of ``metal_spacing_1`` to ``metal_spacing_3`` counts gaps under
18 nm on M1 to M3 in the GDS. The overflow of ``route_top_1`` is that of the
incremental route after repair; its first global route had none. A
commit with ``+`` means the working tree on that commit, with the flow changes
that the record describes. The sign-off runs
``top_ir_3`` (3.38 % on VDD and 2.45 % on VSS at the bumps, on route_top_10's
layout), ``top_ir_4`` (1.53 % and 1.24 %, on route_top_12's layout) and
``top_timing_checks_1`` (clocks, sdc, constrained and exceptions pass, on
route_top_10's layout) have no slack figures.

RTL freeze
----------

The RTL is frozen at commit ``acd979a``. Its register slices on the AXI write
channels were the last change that the runs called for (the five gate levels
behind ``axi_wready`` in ``route_top_3`` against the plan's rule for port
inputs). The outline is fixed with it: the partition is 82.08 x 204.66 um and
the top 367.632 x 577.800 um, each with its core equal to its die (``route_3``
and ``route_top_10``). A later RTL change names its reason in its commit.
