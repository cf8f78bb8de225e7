Runs
====

One row for each run of the flow. WNS and TNS are setup slack at SS with 5 % derates and
20 ps setup uncertainty; hold is at SS and FF. Area is standard-cell area.

=============  =======  ===========  ===============  ========  ========  =========  ========  ======  ==========
Run            Commit   Level        Stage            WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC     Area (um2)
=============  =======  ===========  ===============  ========  ========  =========  ========  ======  ==========
place_1        a74bd9d  rfc_bank     placement        +10.4     0         --         --        --      5,564
place_1        a74bd9d  nordend_rfc  placement        -64.9     -46.5     --         --        --      --
place_2        e12324b  nordend_rfc  placement        -17.0     -0.656    --         0         --      --
route_1        e12324b  rfc_bank     routed           +10.6     0         +4.4       0         0       6,419
bank_timing_1  e12324b  rfc_bank     sign-off timing  +15.4     0         +6.3       --        --      --
bank_full_1    e12324b  rfc_bank     full sign-off    +15.4     0         +6.3       --        0       6,360
place_3        bcd9a9d  nordend_rfc  placement        -43.0     -2.31     --         --        --      --
route_top_1    bcd9a9d  nordend_rfc  routed           -93.5     -21.6     -0.03      42,086    99,145  --
flat_1         b2545fd  both, flat   func SS/FF       -96.9     -29.0     -0.03      --        --      --
route_2        ff24c0f  rfc_bank     routed           +0.0      0         +4.3       0         0       --
route_top_2    ff24c0f  nordend_rfc  routed           -113.8    -52.9     -19.8      0         785     --
=============  =======  ===========  ===============  ========  ========  =========  ========  ======  ==========

Records in this folder: *First synthesis and the sizing parameter*, *First
placement of both levels* (which also covers ``place_2``), *First routed
partition* and *Sign-off timing and layout checks on the routed partition*
(``bank_timing_1`` and ``bank_layout_1``) and *First routed top* (``place_3``
and ``route_top_1``), *First flat timing across both levels* (``flat_1``),
*Full sign-off run on the routed partition* (``bank_full_1``) and *Second
routed top, buffered partition ports* (``route_2`` and ``route_top_2``). A
``+0.0`` setup figure is the flow's own report, which prints met slack as zero.
The overflow of ``route_top_1`` is that of the
incremental route after repair; its first global route had none.
