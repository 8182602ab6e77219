====
Runs
====

Each row is one run of the flow. Slack is at the slow corner (SS, 0.63 V, 100 C) with 30 ps of
setup uncertainty and 5% derates. Placement figures use ideal clocks and the placer's wire
estimate, so they are not comparable with routed figures, which use extracted parasitics. The
record of each run that decided something is named in the first column.

.. csv-table::
   :header: "Run", "Level", "Width", "Stage", "WNS ps", "TNS ns", "Hold ps", "Overflow", "DRC", "Cells", "Util"

   "`01 <01-first-synthesis.rst>`__", "slice", "18", "synthesis", "+5 est", "0", "n/a", "n/a", "n/a", "33,900", "n/a"
   "`01 <01-first-synthesis.rst>`__", "slice", "16", "synthesis", "+3 est", "0", "n/a", "n/a", "n/a", "31,944", "n/a"
   "`01 <01-first-synthesis.rst>`__", "slice", "20", "synthesis", "+7 est", "0", "n/a", "n/a", "n/a", "34,769", "n/a"
   "`01 <01-first-synthesis.rst>`__", "top", "any", "synthesis", "met est", "0", "n/a", "n/a", "n/a", "13,319", "n/a"
   "`02 <02-slice-channel-overflow.rst>`__", "slice", "18", "global rte", "-237", "-14.6", "-5.4", "1,010 nets", "n/a", "33,900", "51.3%"
   "`02 <02-slice-channel-overflow.rst>`__", "slice", "18", "tree", "+22", "0", "+10", "2 tracks", "n/a", "n/a", "52%"
   "`03 <03-first-routed-slice.rst>`__", "slice", "18", "route", "-196", "-12.7", "+23", "0", "0", "n/a", "52%"
   "`04 <04-first-placed-top.rst>`__", "top", "18", "place full", "-118", "-0.56", "+23", "n/a", "n/a", "13,319", "n/a"
   "`04 <04-first-placed-top.rst>`__", "top", "18", "place red.", "-164", "-2.9", "+30", "n/a", "n/a", "13,319", "n/a"

