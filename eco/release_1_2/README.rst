============================================================
Release 1.2 metal-only change
============================================================

These files carried release 1.2's change (a slot whose error sample was
an erasure does not adapt) onto release 1.1's routed layout as a
metal-only ECO: the RTL patch, its design list and sign-off
configuration, the stage scripts that place the change on spare cells,
route the changed nets and splice them in, the mask comparison and the
bad cases of its checks. The router options of that stage stand in
``tools/eco_route.tcl``.

They run at commit 4250beb, from the paths below this folder (``eco/``,
``flow/``, ``scripts/``, ``signoff/`` and ``tests/cases/``), through the
``eco-layout``, ``eco-proof``, ``masks-check`` and ``eco-bad`` targets of
that commit's Makefile. From release 1.3 on the change is in the RTL and
every layout is built from the sources, so no make target or CI step of
later commits reads them.
