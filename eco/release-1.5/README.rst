ECO 1 top patch of release 1.5
==============================

``sf_top_eco1.tcl`` is ECO 1's gate-level patch of the top for the netlist
of release 1.5. It names that netlist's address decode cells (``_25160_``,
``_25338_`` and ``_33919_``), which synthesis of the mended writeback RTL
names anew, so no current layout uses it. It was written by
``eco/patches.py`` and runs at commit ``0b231bb`` (tag ``v1.5``), where
``make eco1`` maps it onto the spare cells of the release 1.5 top. Neither
the build nor CI reads this folder.
