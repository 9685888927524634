Runs
====

Each row is a run that decided something, with its record beside this file. Slack is at the slow corner (SS,
0.63 V, 100 C) in ``func`` unless the record says otherwise, and hold at the fast corner. A dash means that the run
did not reach the stage that gives the figure.

========================== =============== ======= ======== ======== ========= ===== ========== =========== ============
Run                        Stage reached   WNS ps  TNS ns   Hold ps  Overflow  DRC   Cells      Area um2    Record
========================== =============== ======= ======== ======== ========= ===== ========== =========== ============
place_01                   placement       -97.0   -42.56   +1.1     0.098     --    98,224     25,095      place_01.rst
place_02, SLVT barred      placement       -130.2  -22.21   -1.6     --        --    98,224     --          place_02.rst
place_02, SLVT in repair   placement       +66.0   0        -2.3     --        --    104,625    25,023      place_02.rst
place_03                   placement       +84.0   0        +1.0     0.099     --    104,378    25,193      place_03.rst
cts_01                     clock tree      +32.9   0        +6.6     --        --    105,033    --          cts_01.rst
route_01                   detailed route  +29.3   0        +5.7     4 edges   2,182 106,974    --          route_01.rst
route_02                   detailed route  +50.4   0        +6.1     4 edges   0     106,803    25,943      route_02.rst
signoff_01                 sign-off        +45.3   0        +5.9     --        0     --         16,525      signoff_01.rst
signoff_02, make signoff   sign-off        +36.5   0        +10.9    7 edges   0     112,200    16,967      signoff_02.rst
place_04, segmenter input  placement       +61.3   0        +1.2     0.100     --    105,520    25,258      place_04.rst
hold cells, frozen RTL     slack and elec. +43.0   0        +11.4    3 edges   0     102,982    16,212      hold_buffers.rst
eco_01                     ECO stage       +29.9   0        +12.0    --        0     102,982    --          eco_01.rst
hold cells, present RTL    slack and elec. +28.8   0        +12.6    3 edges   0     102,107    --          hold_buffers.rst
signoff_03, release 1.0    sign-off        +28.8   0        +12.6    --        0     102,107    16,108      signoff_03.rst
signoff_04, release 1.1    sign-off        +54.7   0        +11.4    --        0     101,809    16,047      signoff_04.rst
audit_01, release 1.1      port searches   --      --       --       --        --    101,809    --          audit_01.rst
area_01, release 1.1       area count      --      --       --       --        --    101,809    16,047      area_01.rst
polarity, policy free      placement       +33.6   0        +1.05    0.100     --    105,317    25,284      register_polarity.rst
synthesis effort high      placement       +68.9   0        +1.18    --        --    98,058     25,114      synthesis_effort.rst
clock gates on storage     placement       +78.4   0        +1.09    --        --    85,640     --          area_02.rst
mutants_02, fourth freeze  mutant check    --      --       --       --        --    --         --          mutants_02.rst
signoff_05, first run      sign-off        +22.6   0        +9.6     --        0     90,002     15,078      signoff_05.rst
signoff_05, release 1.2    sign-off        +54.1   0        +11.5    --        0     90,044     15,065      signoff_05.rst
hold cells 02, third frz.  clock tree      +25.7   0        +6.5     --        --    99,530     --          hold_cells_02.rst
hold cells 02, fourth frz. clock tree      +0.4    --       +6.9     --        --    --         --          hold_cells_02.rst
signoff_06, release 1.3    sign-off        +33.7   0        +12.0    --        0     91,037     15,192      signoff_06.rst
eco_02, metal-only change  ECO stage       +27.2   0        +12.8    --        0     91,037     --          eco_02.rst
release 1.3.1              sign-off        +33.1   0        +12.0    --        0     91,037     15,192      release_1_3_1.rst
mutants_03, 900 MHz grade  mutant check    --      --       --       --        --    --         --          mutants_03.rst
grade_01, first at 900 MHz placement       +27.0   0        +1.1     0.099     --    89,323     24,439      grade_01.rst
grade_01, first at 900 MHz sign-off        +5.9    0        +13.7    2 edges   0     93,506     15,456      grade_01.rst
grade_02, transmit state   placement       --      --       --       --        --    --         --          grade_02.rst
grade_03, fold, header     placement       --      --       --       --        --    --         --          grade_03.rst
grade_04, segmenter        placement       --      --       --       --        --    --         --          grade_04.rst
grade_05, frozen RTL       sign-off        +29.2   0        -0.26    --        --    --         --          grade_05.rst
signoff_07, release 2.0    sign-off        +36.5   0        +2.1     0 edges   0     90,832     15,168      signoff_07.rst
views_gap_01, release 2.0  read-back trace --      --       --       --        --    --         --          views_gap_01.rst
coverage_01, release 2.0   unit bench      --      --       --       --        --    --         --          coverage_01.rst
benches_01, after 2.0      directed bench  --      --       --       --        --    --         --          benches_01.rst
signoff_08, release 2.0.1  sign-off        +35.5   0        +12.7    0 edges   0     91,342     15,195.9    signoff_08.rst
repair_01, after 2.0.1     directed bench  --      --       --       --        --    --         --          repair_01.rst
repair_01, look-ahead      placement       +53.3   0        +4.3     --        --    --         24,224      repair_01.rst
repair_01, sequencer       placement       +44.1   0        --       --        --    --         24,278      repair_01.rst
signoff_09, d75513c        sign-off, fail  +28.9   0        +7.2     --        0     91,283     15,229.5    signoff_09.rst
signoff_09, 55a6852        sign-off, fail  +30.7   0        +12.9    --        0     92,395     15,328.2    signoff_09.rst
signoff_09, release 2.0.2  sign-off        +22.9   0        +12.8    --        0     92,743     15,338.2    signoff_09.rst
repair_02, after 2.0.2     directed bench  --      --       --       --        --    --         --          repair_02.rst
repair_02, sequencer       placement       +27.0   0        --       --        --    --         24,416      repair_02.rst
repair_02, padding         placement       +54.5   0        --       --        --    --         24,262      repair_02.rst
repair_02, BIST entry      placement       +64.1   0        --       --        --    --         24,264      repair_02.rst
signoff_10, release 2.0.3  sign-off        +27.9   0        +12.8    --        0     92,268     15,301.9    signoff_10.rst
repair_03, after 2.0.3     directed bench  --      --       --       --        --    --         --          repair_03.rst
repair_03, grant selects   clock tree      -20.2   -2.14    --       --        --    --         --          repair_03.rst
signoff_11, release 2.0.4  sign-off, fail  +33.3   0        +12.4    --        0     94,482     15,742.3    signoff_11.rst
repair_04, after 2.0.4     directed bench  --      --       --       --        --    --         --          repair_04.rst
signoff_12, b850d2c        clocks check    --      --       --       --        --    --         --          signoff_12.rst
signoff_12, release 2.0.5  sign-off        +29.7   0        +13.7    --        0     96,502     15,851.9    signoff_12.rst
========================== =============== ======= ======== ======== ========= ===== ========== =========== ============
