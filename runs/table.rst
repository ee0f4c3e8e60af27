Runs
====

Slack and hold are the worst at the slow and fast corners in the main mode,
in ns. Placed runs are timed on placement estimates with an ideal clock;
routed runs on the router's extracted parasitics or the sign-off command's.
Area is the standard-cell area without fill. A dash means the stage did not
produce the figure.

======  =====  ==================  =======  =====  ======  ========  =====  ===========  ========================
run     level  stage reached       WNS      TNS    hold    overflow  DRC    area (um2)   record
======  =====  ==================  =======  =====  ======  ========  =====  ===========  ========================
R01     tile   synthesis, LANES 4  +0.18    0      -       -         -      248,606      ``r01_lanes.rst``
R01     tile   synthesis, LANES 8  +0.16    0      -       -         -      -            ``r01_lanes.rst``
T01     tile   detailed placement  +0.435   0      +0.198  0         -      293,508      ``tile_cts.rst``
T02     tile   clock tree, repair  +0.349   0      +0.101  -         -      301,639      ``tile_cts.rst``
T03     tile   routed, sign-off    +0.382   0      +0.085  0         0      306,352      ``tile_route.rst``
               open on the bench
T04     tile   routed, signed off  +0.353   0      +0.086  0         0      307,013      ``tile_signoff.rst``
               after the merge fix
E01     engine global route        +0.250   0      -       452       -      see record   ``doc/floorplan.rst``
E01a    engine spine 300 um        -0.235   -      -       1,194     -      -            ``doc/floorplan.rst``
E01b    engine channels 80 um      +0.236   0      -       889       -      -            ``doc/floorplan.rst``
E01c    engine no placement        +0.525   0      -       555       -      -            ``doc/floorplan.rst``
        regions
E02     engine placed, tile pins   -        -      -       181       -      -            ``engine_overflow.rst``
               buffered at the pins
E03     engine clock tree, repair  +0.28    0      +0.10   -         -      -            ``engine_cts.rst``
E04     engine routed, signed off  +0.472   0      +0.047  155 (a)   0      537,284      ``engine_route.rst``,
                                                                                         ``engine_signoff.rst``
F01     both   flat, signed-off    +0.283   0      +0.046  -         -      -            ``flat_timing.rst``
               databases
S01     both   clean checkout,     +0.472   0      +0.047  155 (a)   0      -            ``s01_clean_signoff.rst``
               both signed off
B01     engine bench, workload     -        -      -       -         -      -            4,146 cycles a sweep
======  =====  ==================  =======  =====  ======  ========  =====  ===========  ========================

(a) Edges one track over the global router's reduced capacity, none over
the real capacity; detailed routing ends with no marker. Listed in
``signoff/pending``.
