.. ===========================================================================
.. README.rst : release 1.1 minimum-count ECO, kept for rebuilding
.. ===========================================================================

===========================
Release 1.1 functional ECO
===========================

These files are release 1.1's minimum-count ECO on release 1.0's routed
databases: the RTL, model and bench patch (``min_count.patch``), the inserted
logic of each level (``min_count_partition.v``, ``min_count_top.v``), the
database scripts (``partition.tcl``, ``top.tcl``, ``eco_procs.tcl``) and
their make rules (``eco.mk``). They run at commit ``a33edf5`` with
``make eco-part eco-top``, where the sign-off configurations
``signoff/fit_partition_eco.toml`` and ``signoff/flim_fitter_eco.toml`` stand
beside them (``runs/eco_min_count.rst``).

The current sources hold the minimum count in the RTL, so the build, CI and
sign-off use none of these files.
