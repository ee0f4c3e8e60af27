Runs
====

Slack and hold are the worst at the slow and fast corners in the main mode,
in ns. Placed runs are timed on placement estimates with an ideal clock;
routed runs on the router's extracted parasitics or the sign-off command's.
Area is the standard-cell area without fill. A dash means the stage did not
produce the figure.

======  ====== ==================  =======  =====  ======  ========  =====  ===========  ============================
run     level  stage reached       WNS      TNS    hold    overflow  DRC    area (um2)   record
======  ====== ==================  =======  =====  ======  ========  =====  ===========  ============================
R01     tile   synthesis, LANES 4  +0.18    0      -       -         -      248,606      ``r01_lanes.rst``
R01     tile   synthesis, LANES 8  +0.16    0      -       -         -      -            ``r01_lanes.rst``
T01     tile   detailed placement  +0.435   0      +0.198  0         -      293,508      ``tile_cts.rst``
T02     tile   clock tree, repair  +0.349   0      +0.101  -         -      301,639      ``tile_cts.rst``
T03     tile   routed, sign-off    +0.382   0      +0.085  0         0      306,352      ``tile_route.rst``
               open on the bench
T04     tile   routed, signed off  +0.353   0      +0.086  0         0      307,013      ``tile_signoff.rst``
               after merge fix
E01     engine global route        +0.250   0      -       452       -      see record   ``doc/floorplan.rst``
E01a    engine spine 300 um        -0.235   -      -       1,194     -      -            ``doc/floorplan.rst``
E01b    engine channels 80 um      +0.236   0      -       889       -      -            ``doc/floorplan.rst``
E01c    engine no placement        +0.525   0      -       555       -      -            ``doc/floorplan.rst``
               regions
E02     engine placed, tile pins   -        -      -       181       -      -            ``engine_overflow.rst``
               buffered at pins
E03     engine clock tree, repair  +0.28    0      +0.10   -         -      -            ``engine_cts.rst``
E04     engine routed, signed off  +0.472   0      +0.047  155 (a)   0      537,284      ``engine_route.rst``,
                                                                                         ``engine_signoff.rst``
F01     both   flat, signed-off    +0.283   0      +0.046  -         -      -            replaced by F02
               databases
F02     both   flat on sign-off's  +0.352   0      +0.048  -         -      -            ``flat_timing.rst``
               extraction, E04
C1      engine global route,       -        -      -       440       -      -            ``engine_correlation.rst``
               fitted wire values
C2      engine repair in the tree  +0.983   0      +0.105  346       0      -            ``engine_correlation.rst``
               step, tile buffers
C3      engine exchange and host   -        -      -       29,381    -      -            ``engine_correlation.rst``
               held in the bands
C4      engine spine 374 um        +0.986   0      +0.098  159       0      -            ``engine_correlation.rst``
C5      engine C4 with derived     +1.097   0      +0.076  169 (a)   0      -            ``engine_correlation.rst``
               margins
C6      engine tiles mirrored top  -        -      -       177       -      -            ``engine_correlation.rst``
               to bottom
C7      engine spine 392 um        -        -      -       456       -      -            ``engine_correlation.rst``
F03     both   flat on sign-off's  +0.352   0      +0.075  -         -      -            ``flat_timing.rst``
               extraction, C5
R1      both   clean checkout,     +1.097   0      +0.076  169 (a)   0      -            ``release_1_0.rst``
               release bars,
               hand-off refused
R2      both   clean checkout,     +1.097   0      +0.076  169 (a)   0      550,901      ``release_1_0.rst``
               release 1.0
S01     both   clean checkout,     +0.472   0      +0.047  155 (a)   0      -            ``s01_clean_signoff.rst``
               both signed off
B01     engine bench, workload     -        -      -       -         -      -            4,146 cycles a sweep
P0      both   release 1.0 split   -        -      -       -         -      550,901      ``p0_measure.rst``
               by kind
H1      engine banks off the tree  +1.28    0      -       -         0      -            ``engine_bank_clock.rst``
H2      engine banks on their own  +1.23    0      -       51 (a)    0      -            ``engine_bank_clock.rst``
               buffers, delay
               cells
H3      engine H2 without the      +0.865   0      +0.053  90 (a)    0      532,971      ``engine_bank_clock.rst``
               tile pin buffer on
               the clock, signed
               off
H4      engine H3 with shared      +1.21    0      -       601 (a)   0      -            ``engine_bank_clock.rst``
               bank tie cells
F04     both   flat on sign-off's  +0.352   0      +0.053  -         -      -            ``flat_timing.rst``
               extraction, H3
H5      engine H3 with power       +0.880   0      +0.064  77 (a)    -      530,728      ``engine_power.rst``
               recovery on global
               routes
H6      engine bank read register  +0.900   0      -0.014  69 (a)    -      538,621      ``engine_power.rst``
               behind its gate
H7      engine H6 with a class     +0.761   0      +0.052  69 (a)    0      538,189      ``engine_power.rst``
               margin a corner
F05     both   flat on sign-off's  +0.352   0      +0.052  -         -      -            ``flat_timing.rst``
               extraction, H7
R3      both   clean checkout,     +0.761   0      +0.052  69 (a)    0      538,189      ``release_1_1.rst``
               release 1.1
H8      engine bank feed aimed at  +0.865   0      +0.048  -         -      534,910      ``engine_bank_search.rst``
               the advance wanted
H9      engine H8, cells one size  +1.140   0      +0.068  66 (a)    -      538,540      ``engine_bank_search.rst``
               up in place
H10     engine H9, repair buffers  +0.984   0      -0.009  -         -      534,260      ``engine_bank_search.rst``
               afresh, all
H11     engine H9, repair buffers  +1.104   0      +0.057  95 (a)    0      533,205      ``engine_bank_search.rst``
               afresh, kept on
               tile and bank
               nets, signed off
F06     both   flat on sign-off's  +0.352   0      +0.057  -         -      -            ``flat_timing.rst``
               extraction, H11
R4      both   clean checkout,     +1.104   0      +0.057  95 (a)    0      533,205      ``release_1_1.rst``
               release 1.1
T05     tile   routed, spare       +0.560   0      +0.088  0         0      310,555      ``engine_spares.rst``
               cells, signed off
SP1     engine spares, revision,   -2.94    -      -       -         0      -            ``engine_spares.rst``
               bank fed half a
               period off (flow)
SP3     engine spares, feed of     +1.127   0      +0.036  259 (a)   0      536,072      ``engine_spares.rst``
               the leaf's
               polarity, signed
               off
SP4     engine SP3 without spares  +0.642   -      +0.150  261 (a)   -      -            ``engine_spares.rst``
               (global route,
               flow)
SP5     engine SP3, bank floor     +1.169   -      +0.055  -         0      -            ``engine_spares.rst``
               0.60 ns (flow)
SP6     engine revision pairs      +1.128   -      +0.090  222 (a)   0      540,671      ``engine_spares.rst``
               before the tree,
               flow; slew 1.521
SP7     engine SP6 with the route  +1.095   0      +0.053  222 (a)   0      540,678      ``engine_spares.rst``
               closure; flat skew
               0.707 ns
SP8     engine SP3 with the route  +1.127   0      +0.036  259 (a)   0      536,077      ``engine_spares.rst``
               closure, signed
               off
F07     both   flat on sign-off's  +0.645   0      +0.036  -         -      -            ``flat_timing.rst``
               extraction, SP3
F08     both   flat on sign-off's  +0.645   0      +0.036  -         -      -            ``flat_timing.rst``
               extraction, SP8
RM1-6   engine remap cells traced  -        -      -       -         -      -            ``engine_remap.rst``
EC1     engine revision 1 by a     +1.127   0      +0.036  -         0      -            ``engine_eco.rst``
               metal-only ECO
I1      engine interface against   -        -      -       -         -      -            ``engine_eco.rst``
               release 1.1
R5      both   clean checkout,     +1.127   0      +0.036  259 (a)   0      536,077      ``release_1_2.rst``
               release 1.2
EC2     engine revision 1,         +1.127   0      +0.036  -         0      536,077      ``engine_eco.rst``
               STATUS.RUN_DONE by
               a metal-only ECO
F09     both   flat on sign-off's  +0.645   0      +0.036  -         -      -            ``flat_timing.rst``
               extraction, EC2
R6      both   clean checkout,     +1.127   0      +0.036  259 (a)   0      536,077      ``release_1_2_1.rst``
               release 1.2.1
B1      engine revision 1 rolled   -        -      -       571 (a)   -      -            ``engine_overflow.rst``
               into the RTL,
               routed
OV1     engine broadcast buffers   -        -      -       444 (a)   -      -            ``engine_overflow.rst``
               at the spine's
               edge
OV2     engine exchange registers  -        -      -       5,498     -      -            ``engine_overflow.rst``
               held in the bands                           (first)
B2      engine read select by      +1.03    0      -       684 (a)   -      -            ``engine_overflow.rst``
               half (RTL)
B3a     engine whole global route  -        -      -       805 (a)   -      -            ``engine_overflow.rst``
               at the step's end
B3b     engine host registers in   -        -      -       1,029     -      -            ``engine_overflow.rst``
               the host strip                              (first)
O4      engine read selects held   -        -      -       1,721     -      -            ``engine_overflow.rst``
               by half                                     (first)
B2s     engine bank floor 0.54 ns  -        -      -       350 (a)   -      -            ``engine_skew.rst``
W1      engine write registers     +1.17    0      -       15 (a)    0      -            ``engine_overflow.rst``,
               held by half                                                              ``engine_skew.rst``
W2      engine W1, tree bound      +1.06    0      -       14 (a)    0      -            ``engine_skew.rst``
               0.08 ns
W3      engine W2, ports' own      +1.075   0      +0.069  9 (a)     0      539,390      ``engine_overflow.rst``,
               buffers kept,                                                             ``runs/signoff.csv``
               signed off (SP10)
F10     both   flat on sign-off's  +0.645   0      +0.069  -         -      -            ``flat_timing.rst``
               extraction, W3
R7      both   clean checkout,     +1.075   0      +0.069  9 (a)     0      539,390      ``release_1_3.rst``
               release 1.3,
               failed 5 of 28
               steps
R7c     both   clean checkout,     +1.075   0      +0.069  9 (a)     0      539,390      ``release_1_3.rst``
               release 1.3, 28 of
               28 steps passed
T06     tile   grid on Metal5      +0.366   0      +0.091  0         0      311,268      ``tile_grid.rst``
               alone, signed off
               but for the record
T07     tile   T06, tree of        +0.637   0      +0.071  0         0      310,907      ``tile_grid.rst``
               buffers and
               inverters, repair
               margin 0.6 ns
X1      engine on T06's views      -        -      -       10 (a)    -      -            ``release_1_4.rst``
X2      engine on T07's views,     +1.114   0      +0.070  15 (a)    0      542,714      ``release_1_4.rst``
               signed off
X3      engine X2, beta            +0.41    0      +0.060  8,240     -      -            ``release_1_4.rst``
               registers held in
               the spine (flow)
SP11    both   T07 and X2 signed   +1.114   0      +0.070  15 (a)    0      542,714      ``release_1_4.rst``,
               off with --record,                                                        ``runs/signoff.csv``
               33 of 34 steps
R8      both   clean checkout,     +1.114   0      +0.070  15 (a)    0      542,714      ``release_1_4.rst``
               release 1.4, 35 of
               35 steps passed
X4      engine APB slave mended,   +1.251   0      +0.056  6         0      542,350      ``release_1_5.rst``
               flat skew 0.719 ns
               over the bar
SP12    both   X4 with --record,   +1.251   0      +0.056  6         0      542,350      ``release_1_5.rst``
               33 of 35 steps
X5      engine X4, bank clock      +1.311   0      +0.063  4         0      544,186      ``release_1_5.rst``
               floor 0.55 ns,
               signed off
SP13    engine X5 signed off with  +1.311   0      +0.063  4         0      544,186      ``release_1_5.rst``,
               --record, project                                                         ``runs/signoff.csv``
               steps 29 of 29
R9      both   clean checkout,     +1.311   0      +0.063  4         0      544,186      ``release_1_5.rst``
               release 1.5, 35 of
               35 steps passed
======  ====== ==================  =======  =====  ======  ========  =====  ===========  ============================

(a) Tracks over the global router's reduced capacity, none over the real
capacity; detailed routing ends with no marker. Listed in
``signoff/pending``. Overflow of C1 to C7 counts tracks; C slack is
sign-off's at the slow corner and hold at the fast one, from its slack
check alone. H1, H2 and H4 give the flow's own final slack, H3 and H5 to
H11 sign-off's; H5, H6 and H8 to H11 were timed by sign-off's slack check
alone. SP runs give sign-off's figures unless marked as the flow's. SP6's
sign-off failed its electrical check on a slew and was stopped; SP7 passed
sign-off whole, and its flat clock check failed on the skew. OV2, B3b and
O4 give the first global route's overflow, as they were stopped there; B1
to W3 the overflow at the end of the route step. B2, W1 and W2 give the
flow's own slack.
