SLVT-free platform and Vt count
===============================

``make platform`` copies the installed ASAP7 platform to
build/platform/asap7 and leaves out 46 files: the SLVT Liberty of every cell
group and corner, the SLVT LEF and GDS, the SLVT Yosys maps, and the SRAM-Vt
views, which no flow step uses. The multi-bit flip-flop LEFs hold all
flavours in one file, so they are copied without their SLVT macros. The
script then searches every copied view for a cell name ending in
``_ASAP7_75t_SL`` and stops if it finds one.

The copied config.mk differs from the kit's in four places:

- it refuses SLVT in ``ASAP7_USE_VT`` and defaults to ``LVT RVT``,
- the clock tree buffers are BUFx4, BUFx8 and BUFx12 of the primary flavour,
- fill and decap cells stay in the primary flavour, like ties and taps
  (filler placement then stops beside RVT cells with DPL-0050, so a design
  with both flavours lists both flavours' fill cells itself, as the bank
  does),
- ``DONT_USE_CELLS`` adds to a design's list, so the bank can bar DFFHQx4.

A request for SLVT stops the flow before any step runs:

.. code-block:: text

   $ make -C $FLOW_HOME DESIGN_CONFIG=flow/tmem_bank/config.mk ASAP7_USE_VT="LVT RVT SLVT" synth
   build/platform/asap7/config.mk:120: *** SLVT is not available in this platform, ASAP7_USE_VT = LVT RVT SLVT.  Stop.

The platform keeps a digest of the kit's files and of the script. A second
``make platform`` with nothing changed takes about a second and leaves the
digest untouched, so no flow stage reruns.

Platform check
--------------

scripts/platform_check.py checks a platform folder without building it. It
takes its rules from make_platform.py and stops with a message at the first
one that fails:

- no file in lib, lef, gds or yoSys has a name that the build leaves out
  (SLVT and SRAM-Vt views),
- config.mk holds the SLVT refusal exactly as the build inserts it,
- no file holds a cell name ending in ``_ASAP7_75t_SL``. This is the search
  that ``make platform`` runs on its staging folder before it replaces the
  platform, and it fails with the same message.

The check is a script of its own because the platform's digest covers
make_platform.py, and any edit there would rebuild the platform under the
flow runs that read it.

``make platform-selftest`` runs the check on the built platform, which it
only reads, and on scratch folders under build/platform_selftest. Each scratch
folder holds a copy of the platform's config.mk and links to four of its views
(an LVT Liberty, LEF and GDS and a Yosys map). The bad inputs are kept in
tests/cases:

- platform_slvt_cell.lib is a one-cell Liberty with INVx1_ASAP7_75t_SL. It is
  dropped in once under its own name and once under the kit's name for the
  SLVT INVBUF Liberty.
- platform_no_vt_refusal.sed deletes the refusal from config.mk.

The last three cases run make on config.mk alone. They show the default
flavours, the refusal, and an SLVT request taken once the refusal is gone.
On the platform of digest 3623bdc7 (the current kit):

.. code-block:: text

   $ make platform-selftest
   python3 scripts/make_platform.py --out /work/main/build/platform/asap7
   make_platform: /var/cache/tmem-build/platform/asap7 is up to date
   scripts/platform_selftest.sh /work/main/build/platform/asap7
   ok      built: exit 0, platform_check: /var/cache/tmem-build/platform/asap7 passes, 100 views and no SLVT cell, no SLVT file, SLVT refused in config.mk
   ok      scratch_clean: exit 0, platform_check: /var/cache/tmem-build/platform_selftest/clean passes, 4 views and no SLVT cell, no SLVT file, SLVT refused in config.mk
   ok      slvt_cell: exit 1, make_platform: SLVT cells remain in /var/cache/tmem-build/platform_selftest/slvt_cell/lib/NLDM/platform_slvt_cell.lib
   ok      slvt_file: exit 1, platform_check: SLVT and SRAM-Vt files remain in /var/cache/tmem-build/platform_selftest/slvt_file/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib
   ok      no_refusal: exit 1, platform_check: /var/cache/tmem-build/platform_selftest/no_refusal/config.mk does not refuse SLVT in ASAP7_USE_VT
   ok      vt_default: exit 0, VT_LIST=LVT RVT
   ok      vt_slvt: exit 2, /work/main/build/platform/asap7/config.mk:120: *** SLVT is not available in this platform, ASAP7_USE_VT = LVT RVT SLVT.  Stop.
   ok      vt_slvt_unguarded: exit 0, VT_LIST=LVT RVT SLVT
   PLATFORM SELFTEST PASS

The platform's digest and config.mk kept their times from the last build, so
nothing was rebuilt. The installed kit itself fails the check on its first
SLVT Liberty:

.. code-block:: text

   $ python3 scripts/platform_check.py $FLOW_HOME/platforms/asap7
   platform_check: SLVT and SRAM-Vt files remain in /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz, ...
   (exit status 1)

The cell search looks for SLVT names only. SRAM-Vt views are caught by their
file names, and SRAM-Vt instances by the Vt count below.

Vt count
--------

scripts/vt_count.py counts RVT, LVT and SLVT instances in a netlist (per
module) and in a GDS (per structure, from its references), and fails on any
SLVT or SRAM-Vt instance. The hand-written netlist tests/cases/vt_count_slvt.v
holds one SLVT inverter:

.. code-block:: text

   $ python3 scripts/vt_count.py slice=tests/cases/vt_count_slvt.v
   level        source   scope                             RVT      LVT   SLVT   other
   slice        netlist  vt_count_slvt                       1        1      1       0
   slice        netlist  all                                 1        1      1       0
   vt_count: FAIL, slice has 1 SLVT and 0 SRAM-Vt instances and 0 SLVT cell definitions
   (exit status 1)

On the bank's placed netlist of run r3 (taps included):

.. code-block:: text

   $ make vt-count VT_STAGE=3_place
   level        source   scope                             RVT      LVT   SLVT   other
   tmem_bank    netlist  all                              7585     4398      0       4

The acceptance count is on each level's final netlist and GDS
(``make vt-count``), which do not exist yet, so that target fails for now.
