.. ===========================================================================
.. README.rst : ECOs and metal changes kept for rebuilding earlier releases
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

=============================
Release 2.1 reroute of a net
=============================

``reroute/reroute.tcl`` and ``reroute/reroute_nets.txt`` are release 2.1's
reroute stage of the partition, between the post-route repair and the
finishing stage. It routed again net ``_037759_`` of run r19, whose Metal2
wiring left a notch of rule M2.b that the router did not report. They run at
commit ``5b50ef0``, where the stage stands in ``flow/partition`` and
``flow/partition.mk``; the paths inside the script are this folder's. No
later layout lists a net, so the build, CI and sign-off use neither file.
