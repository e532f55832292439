Release 1.2 ECOs
================

Release 1.2 was carried on the routed layouts of release 1.1 as two ECOs:
a metal-only change of the slice (35 input pins moved) and a functional
change of the top (revision logic from ties and 16 groups of spare cells).
Its record is ``runs/signoff_all_5.rst``, with ``runs/slice_eco_1.rst`` and
``runs/top_eco_1.rst``.

The tree now holds release 1.2's RTL, model and benches, with the three
patches below folded in, and the flows lay out both levels from it. The
files here are kept as they ran. They are no part of the build or of CI,
and they run at commit ``ac237c7``, where they stand at the paths given in
the table and ``make signoff RELEASE=1`` calls them.

======================================  ======================================
File here                               Path at ``ac237c7``
======================================  ======================================
``1_table_signature.patch``             ``eco/``
``2_revision.patch``                    ``eco/``
``3_mbist_coverage.patch``              ``eco/``
``mk/eco.mk``                           ``mk/`` (patched copy of the tree)
``mk/slice_flow_eco.mk``                ``mk/`` (slice metal-only ECO)
``mk/top_eco.mk``                       ``mk/`` (top functional ECO)
``flow/slice/eco_patch.py``             ``flow/slice/``
``flow/slice/function_eco.tcl``         ``flow/slice/``
``flow/top/function_eco.tcl``           ``flow/top/``
``flow/top/spares.tcl``                 ``flow/top/``
``flow/top/settings_eco.tcl``           ``flow/top/``
``scripts/eco_patch.py``                ``scripts/``
``scripts/eco_design.py``               ``scripts/``
``scripts/check_base.py``               ``scripts/`` (``make check-base``)
``signoff/*.toml``                      ``signoff/``
``tests/base_report_changed.json``      ``tests/cases/``
``tests/scan_spare_clocked.tcl``        ``tests/cases/``
======================================  ======================================
