Runs
====

One row for each run that decided something. WNS and hold are the worst setup
and hold slack at SS and FF respectively; DRC counts the sign-off deck's
markers outside the rules that stock blocks break too. Each run has a record
of its own beside this file.

==================  ========  ================  ========  ======  =======  =========  ======  ================
run                 commit    stage reached     WNS ps    TNS ps  hold ps  overflow   DRC     cell area um2
==================  ========  ================  ========  ======  =======  =========  ======  ================
trial_synthesis     603b684   synthesis         -4 (9r)   --      --       --         --      7,271 (9 rows)
place8              964a729   placement         +36.7     0       --       --         --      6,619 (synth)
route9              35a851d   GDS               +37.1     0       +5.8     0          --      9,072
full1               35a851d   whole sign-off    +37.1     0       +5.8     0          159     9,072
pdn2                trial     sign-off groups   +41.2     0       +4.5     0          0       9,001
signoff1            a9c8388   whole sign-off    +41.2     0       +4.5     0          0       9,001
make_signoff1       c1caa17   make signoff      +41.2     0       +4.5     0          0       9,001
close1              518218f   whole sign-off    +43.1     0       +13.5    0          0       8,923
close2              43c221b   whole sign-off    +43.1     0       +13.5    0          0       8,923
drc_seeds           43c221b   DRC, 16 seeds     --        --      --       --         0       --
release1            bd1145d   release run       +43.1     0       +13.5    0          0       8,923
clean1              bd1145d   make signoff      +43.1     0       +13.5    0          0       8,923
ring_period         63cd143   bench study       --        --      --       --         --      --
eco1                63f95fc   ECO, whole        +43.1     0       +13.5    0          0       8,925
                              sign-off
eco_drc_seeds       63f95fc   DRC, 5 seeds      --        --      --       --         0       --
release2            9209db3   release run       +43.1     0       +13.5    0          0       8,925
clean2              9209db3   make signoff,     +43.1     0       +13.5    0          0       8,925
                              both releases
make_signoff2       6419fb2   make signoff,     +43.1     0       +13.5    0          0       8,925
                              empty build
drc_recount         6419fb2   DRC, 16 seeds     --        --      --       --         0       --
                              redrawn (1.0)
eco_drc_seeds2      6419fb2   DRC, 11 seeds     --        --      --       --         0       --
                              (1.1)
s1400_1             cd42654   speed grade,      +29.0     0       +13.8    0          --      9,039
                              GDS, flow
s1400_signoff1      cd42654   speed grade,      +28.8     0       +13.2    0          0       9,039
                              whole sign-off
s1400_drc_seeds     cd42654   DRC, 22 seeds     --        --      --       --         0       --
                              (1.2)
clean3              ca1170e   make signoff,     +28.8     0       +13.2    0          0       9,039
                              three releases
release3            ca1170e   release run       +28.8     0       +13.2    0          0       9,039
                              (1.2)
compact1            b472da1   compact, GDS,     +39.5     0       +10.4    0          --      9,031
                              flow
compact_quick1      b472da1   compact, groups   +48.9     0       +10.3    --         --      9,031
compact_signoff1    b472da1   compact, whole    +48.9     0       +10.3    0          0       9,031
                              sign-off
compact_signoff2    c5e37b5   compact with      +48.9     0       +13.1    0          0       9,031
                              hold ECO, whole
                              sign-off
compact_drc_seeds   c5e37b5   DRC, 18 seeds     --        --      --       --         0       --
                              (1.3)
release4            19164ff   release run       +48.9     0       +13.1    0          0       9,031
                              (1.3)
clean4              19164ff   make signoff,     +48.9     0       +13.1    0          0       9,031
                              four releases
metal1              --        metal-only ECO,   +48.9     0       +13.1    0          0       9,031
                              whole sign-off
metal2              af0170c   metal-only ECO,   +48.9     0       +13.1    0          0       9,031
                              whole sign-off
metal_release       018d023   release run       +48.9     0       +13.1    0          0       9,031
                              (1.4)
metal_drc_seeds     af0170c   DRC, 8 seeds      --        --      --       --         0       --
                              (1.4)
clean5              1de3212   make signoff,     +48.9     0       +13.1    0          0       9,031
                              five releases
power0              ad466bc   power of 1.4,     --        --      --       --         --      9,031
                              window
power1              c499ff0   tree attempt,     +39.3     0       +14.4    0          --      --
                              GDS, flow
power2              c499ff0   gates attempt,    +47.4     0       +14.4    0          --      --
                              GDS, power
power3              d5a93d2   leaves attempt,   +32.8     0       +14.1    0          --      8,846
                              GDS, flow
lowpower1           d5a93d2   power recovery,   +40.6     0       +13.7    0          0       8,846
                              whole sign-off
lowpower_release    d5a93d2   release run       +40.6     0       +13.7    0          0       8,846
                              (1.5)
lowpower_drc_seeds  6bb2e4d   DRC, 10 seeds     --        --      --       --         0       --
                              (1.5)
clean6              d5a93d2   make signoff,     +40.6     0       +13.7    0          0       8,846
                              six releases
clean7              6bb2e4d   make signoff,     +40.6     0       +13.7    0          0       8,846
                              two lanes
repair1             4e4c686   counter repair,   +42.9     0       +13.4    0          0       8,849
                              whole sign-off
repair_drc_seeds    0b3d942   DRC, 33 seeds     --        --      --       --         0       --
                              (1.6)
repair_release      68b4fa3   release run       +42.9     0       +13.4    0          0       8,849
                              (1.6)
clean8              0b3d942   make signoff,     +42.9     0       +13.4    0          0       8,849
                              releases 1.0 to
                              1.4 and 1.6
==================  ========  ================  ========  ======  =======  =========  ======  ================

The slack of ``trial_synthesis`` is the synthesis estimate with wires; the
others are from the timer on placement (``place8``), from the flow's own
extraction (``s1400_1``, ``compact1``) or from sign-off on extracted
parasitics. The ``metal*`` runs are release 1.4's, recorded in
runs/metal1.rst, runs/metal2.rst, runs/metal_release.rst and
runs/metal_bench.rst, and the row of ``clean5`` gives release 1.4's figures
(runs/clean5.rst), whose runs of releases 1.0 to 1.3 passed their record
checks against runs/signoff.csv; ``metal1`` ran on the working tree before its record
was committed (be6955a), which did not note the commit. The ``compact*`` runs are release 1.3's, recorded in
runs/compact1.rst and runs/compact_drc_seeds.rst; the row of ``clean4``
gives release 1.3's figures, and its figures of releases 1.0 to 1.2 equal
those of ``clean3``. Runs of
the speed grade (``s1400_*``, ``release3``) are at 714.285 ps, the others at
833.333 ps; the row of ``clean3`` gives release 1.2's figures, and its
figures of releases 1.0 and 1.1 equal those of ``clean2``. The cell area excludes macros (1,966 um2), taps and
fill. The ``power*`` and ``lowpower*`` runs are release 1.5's, recorded in
runs/power0.rst to runs/power3.rst, runs/lowpower1.rst, runs/lowpower_release.rst,
runs/clean6.rst and runs/clean7.rst; ``power0`` measured
release 1.4's layout, and power1 to power3 give the flow's own extraction. The ``repair*`` runs and
``clean8`` are release 1.6's, recorded in runs/repair1.rst,
runs/repair_drc_seeds.rst and runs/clean8.rst; the row of ``clean8`` gives
release 1.6's figures.
