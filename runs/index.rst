====
Runs
====

Each row is one run of the flow. Slack is at the slow corner (SS, 0.63 V, 100 C) with 30 ps of
setup uncertainty and 5% derates. Placement figures use ideal clocks and the placer's wire
estimate, so they are not comparable with routed figures, which use extracted parasitics. The
record of each run that decided something is named in the first column. Figures marked so are
sign-off's own, from its extraction at every corner; the others are the flow's. Top utilization
counts the slices as placed area.

The RTL was frozen at commit d6a405e, after the changes that run 14 records. Runs 15 to 18 build
the same RTL, runs 19 to 27 the first change after freeze that the specification lists (the clip
lanes' registers declared from bit 0), and run 28 the slice's playout repair and the top's data
synchronizers in the scan chains, and run 29 the take of a lane start in its own cycle
(specification, "Changes after RTL freeze").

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
   "`05 <05-estimate-against-extraction.rst>`__", "slice", "18", "route, re-timed", "-107 so", "-2.90 so", "-29.5 FF so", "n/a", "0", "n/a", "52%"
   "`06 <06-slice-density-at-global-route.rst>`__", "slice", "16", "global rte, 0.60", "-135", "-6.4", "+10", "1,038 tracks", "n/a", "n/a", "53%"
   "`06 <06-slice-density-at-global-route.rst>`__", "slice", "16", "global rte, 0.32", "+17", "0", "+10.7", "0", "n/a", "n/a", "53%"
   "`07 <07-slice-routed-at-width-16.rst>`__", "slice", "16", "route, no blockages", "n/a", "n/a", "n/a", "0", "21 to 117", "n/a", "53%"
   "`07 <07-slice-routed-at-width-16.rst>`__", "slice", "16", "route", "+12.1", "0", "+10.2", "0", "0", "n/a", "52%"
   "`08 <08-slice-first-signoff.rst>`__", "slice", "16", "sign-off 1, FAIL", "+20.2 so", "0", "+9.7 so", "0", "0", "n/a", "52%"
   "`09 <09-slice-clock-and-scan-enable.rst>`__", "slice", "16", "sign-off 2, FAIL", "+21.9 so", "0", "+12.0 so", "0", "0", "n/a", "52.5%"
   "`09 <09-slice-clock-and-scan-enable.rst>`__", "slice", "16", "sign-off 3, FAIL", "+20.3 so", "0", "+9.8 so", "0", "0", "39,131", "52.5%"
   "`09 <09-slice-clock-and-scan-enable.rst>`__", "slice", "16", "sign-off 4, FAIL", "+19.1 so", "0", "+10.1 so", "0", "0", "n/a", "52.5%"
   "`11 <11-slice-signed-off.rst>`__", "slice", "16", "sign-off 7, PASS", "+43.3 so", "0", "+12.5 so", "0", "0", "39,282", "52.5%"
   "`10 <10-top-clock-tree-and-route.rst>`__", "top", "16", "route full", "+14.4", "0", "+13.1", "0", "0", "n/a", "84%"
   "`10 <10-top-clock-tree-and-route.rst>`__", "top", "16", "route full, skew 25", "-34 so", "-0.84 so", "+14.0", "0", "0", "n/a", "84%"
   "`11 <11-slice-signed-off.rst>`__", "slice", "16", "sign-off 8, PASS", "+23.4 so", "0", "+10.0 so", "0", "0", "39,049", "52.3%"
   "`12 <12-top-first-signoff.rst>`__", "top", "16", "route full, taps", "+60.0", "0", "+15.5", "0", "0", "n/a", "84%"
   "`12 <12-top-first-signoff.rst>`__", "top", "16", "sign-off full, FAIL", "+53.1 so", "0", "+10.2 so", "0", "0", "n/a", "84%"
   "`12 <12-top-first-signoff.rst>`__", "top", "16", "route reduced", "+33.2", "0", "+16.7", "0", "0", "n/a", "88%"
   "`12 <12-top-first-signoff.rst>`__", "top", "16", "route full, final slice", "+26.5", "0", "+16.7", "0", "0", "n/a", "84%"
   "`12 <12-top-first-signoff.rst>`__", "top", "16", "full, scan enable fix", "+47.2 so", "0", "+16.1 so", "0", "0", "n/a", "84%"
   "`12 <12-top-first-signoff.rst>`__", "top", "16", "reduced, final", "-47.3 so", "-0.13 so", "+13.4 so", "0", "0", "n/a", "88%"
   "`13 <13-flat-timing.rst>`__", "block", "16", "flat, full", "+22.9", "0", "+10.4 FF", "n/a", "n/a", "n/a", "n/a"
   "`14 <14-top-rtl-and-floorplan-fixes.rst>`__", "top", "16", "route full, slice branches", "+50.9", "0", "+15.1", "0", "0", "n/a", "84%"
   "`14 <14-top-rtl-and-floorplan-fixes.rst>`__", "top", "16", "partial sign-off full", "+31.4 so", "0", "+15.5 so", "0", "0", "n/a", "84%"
   "`14 <14-top-rtl-and-floorplan-fixes.rst>`__", "top", "16", "route reduced", "+31.4", "0", "+13.7", "0", "0", "n/a", "88%"
   "`14 <14-top-rtl-and-floorplan-fixes.rst>`__", "top", "16", "partial sign-off reduced", "+28.4 so", "0", "+12.7 so", "0", "0", "n/a", "88%"
   "`14 <14-top-rtl-and-floorplan-fixes.rst>`__", "block", "16", "flat, both outlines", "+22.9", "0", "+10.4 FF", "n/a", "n/a", "n/a", "n/a"
   "`15 <15-own-checks.rst>`__", "top", "16", "route full, 2 um straps", "+50.0", "0", "+13.6", "0", "0", "n/a", "84%"
   "`16 <16-first-clean-signoff.rst>`__", "slice", "16", "clean sign-off, PASS", "+23.4 so", "0", "+10.0 so", "0", "0", "39,049", "52.3%"
   "`16 <16-first-clean-signoff.rst>`__", "top", "16", "clean sign-off full, OPEN", "+29.9 so", "0", "+11.8 so", "0", "0", "26,227", "83%"
   "`16 <16-first-clean-signoff.rst>`__", "top", "16", "clean sign-off reduced, FAIL", "+36.5 so", "0", "+14.2 so", "0", "0", "n/a", "88%"
   "`16 <16-first-clean-signoff.rst>`__", "top", "16", "partial full, both fixes", "+60.0 so", "0", "+13.4 so", "0", "0", "n/a", "84%"
   "`16 <16-first-clean-signoff.rst>`__", "top", "16", "partial reduced, both fixes", "+34.7 so", "0", "+12.6 so", "0", "0", "n/a", "88%"
   "`17 <17-clean-signoff.rst>`__", "slice", "16", "clean sign-off, PASS", "+23.4 so", "0", "+10.0 so", "0", "0", "39,049", "52.3%"
   "`17 <17-clean-signoff.rst>`__", "top", "16", "clean sign-off full, OPEN (ir)", "+60.0 so", "0", "+13.4 so", "0", "0", "27,685", "83%"
   "`17 <17-clean-signoff.rst>`__", "top", "16", "clean sign-off reduced, OPEN (ir)", "+34.7 so", "0", "+12.6 so", "0", "0", "24,289", "88%"
   "`17 <17-clean-signoff.rst>`__", "block", "16", "flat, full / reduced", "+14.1 / +22.9", "0", "+10.4 FF", "n/a", "n/a", "n/a", "n/a"
   "`18 <18-clean-signoff-repeat.rst>`__", "slice", "16", "clean sign-off, PASS", "+23.4 so", "0", "+10.0 so", "0", "0", "39,049", "52.3%"
   "`18 <18-clean-signoff-repeat.rst>`__", "top", "16", "clean sign-off full, OPEN (ir)", "+60.0 so", "0", "+13.4 so", "0", "0", "27,685", "83%"
   "`18 <18-clean-signoff-repeat.rst>`__", "top", "16", "clean sign-off reduced, OPEN (ir)", "+34.7 so", "0", "+12.6 so", "0", "0", "24,289", "88%"
   "`19 <19-closure-changes.rst>`__", "slice", "16", "sign-off, clip lane change, PASS", "+34.9 so", "0", "+12.1 so", "0", "0", "39,998", "52.7%"
   "`19 <19-closure-changes.rst>`__", "top", "16", "partial full, views with wires", "+52.1 so", "0", "+15.7 so", "0", "0", "n/a", "84%"
   "`19 <19-closure-changes.rst>`__", "top", "16", "partial full, no rebuilt cones", "+14.9 so", "0", "+15.5 so", "0", "0", "n/a", "84%"
   "`19 <19-closure-changes.rst>`__", "top", "16", "partial reduced, frozen PASS", "+14.4 so", "0", "+15.0 so", "0", "0", "n/a", "88%"
   "`20 <20-release.rst>`__", "slice", "16", "release sign-off, PASS", "+34.9 so", "0", "+12.1 so", "0", "0", "39,998", "52.7%"
   "`20 <20-release.rst>`__", "top", "16", "release sign-off full, OPEN (ir)", "+14.9 so", "0", "+15.5 so", "0", "0", "26,921", "83%"
   "`20 <20-release.rst>`__", "top", "16", "release sign-off reduced, OPEN (ir)", "+14.4 so", "0", "+15.0 so", "0", "0", "27,718", "88%"
   "`20 <20-release.rst>`__", "block", "16", "flat, full / reduced", "+20.7 / +34.8", "0", "+12.1 FF", "n/a", "n/a", "n/a", "n/a"
   "`21 <21-reduced-scan-links.rst>`__", "top", "16", "route reduced, chains before placement", "+21.9", "0", "+15.5", "0", "0", "26,748", "88%"
   "`22 <22-flat-layout.rst>`__", "top", "16", "sign-off full, regridded, 30 ps margin, OPEN (ir)", "+15.4 so", "0", "+16.3 so", "0", "0", "30,387", "84%"
   "`22 <22-flat-layout.rst>`__", "block", "16", "flat sign-off full, timing, placement and power", "+5.6 so", "0", "+12.1 so", "0", "0", "n/a", "n/a"
   "`23 <23-release-1.1.rst>`__", "slice", "16", "release sign-off, PASS", "+34.9 so", "0", "+12.1 so", "0", "0", "39,998", "52.7%"
   "`23 <23-release-1.1.rst>`__", "top", "16", "release sign-off full, OPEN (ir)", "+15.4 so", "0", "+16.3 so", "0", "0", "30,387", "84%"
   "`23 <23-release-1.1.rst>`__", "top", "16", "release sign-off reduced, OPEN (ir)", "+25.0 so", "0", "+15.3 so", "0", "0", "26,851", "88%"
   "`23 <23-release-1.1.rst>`__", "block", "16", "flat sign-off full / reduced, stopped, no verdict", "+5.6 / +3.7 so", "0", "+12.1 so", "n/a", "n/a", "n/a", "n/a"
   "`24 <24-release-1.2.rst>`__", "slice", "16", "release sign-off, PASS", "+34.9 so", "0", "+12.1 so", "0", "0", "39,998", "52.7%"
   "`24 <24-release-1.2.rst>`__", "top", "16", "release sign-off full, slices' metal in repairs, OPEN (ir)", "+33.8 so", "0", "+14.0 so", "0", "0", "26,017", "83%"
   "`24 <24-release-1.2.rst>`__", "top", "16", "release sign-off reduced, OPEN (ir)", "+30.9 so", "0", "+11.6 so", "0", "0", "26,077", "88%"
   "`24 <24-release-1.2.rst>`__", "block", "16", "flat groups full / reduced, every check passed", "+9.8 / +26.6 so", "0", "+12.1 / +11.6 so", "n/a", "n/a", "n/a", "n/a"
   "`25 <25-supply-pin-cuts.rst>`__", "top", "16", "sign-off full, slice's supply pins cut, PASS", "+33.8 so", "0", "+14.0 so", "0", "0", "26,017", "83%"
   "`25 <25-supply-pin-cuts.rst>`__", "top", "16", "sign-off reduced, slice's supply pins cut, PASS", "+30.9 so", "0", "+11.6 so", "0", "0", "26,077", "88%"
   "`26 <26-flat-audits.rst>`__", "block", "16", "flat audits full / reduced, sdc failed (SRAMs derated 5%)", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a"
   "`27 <27-release-1.3.rst>`__", "slice", "16", "release sign-off, PASS", "+34.9 so", "0", "+12.1 so", "0", "0", "39,998", "52.7%"
   "`27 <27-release-1.3.rst>`__", "top", "16", "release sign-off full, PASS", "+33.8 so", "0", "+14.0 so", "0", "0", "26,017", "83%"
   "`27 <27-release-1.3.rst>`__", "top", "16", "release sign-off reduced, PASS", "+30.9 so", "0", "+11.6 so", "0", "0", "26,077", "88%"
   "`27 <27-release-1.3.rst>`__", "block", "16", "flat groups full / reduced in make signoff (4 h 41 min), every check passed", "+9.8 / +26.6 so", "0", "+12.1 / +11.6 so", "n/a", "n/a", "n/a", "n/a"
   "`28 <28-release-1.4.rst>`__", "slice", "16", "release sign-off, playout repair, PASS", "+17.1 so", "0", "+13.6 so", "0", "0", "40,765", "52.8%"
   "`28 <28-release-1.4.rst>`__", "top", "16", "release sign-off full, synchronizers in the chains, PASS", "+24.1 so", "0", "+10.0 so", "0", "0", "24,944", "83%"
   "`28 <28-release-1.4.rst>`__", "top", "16", "release sign-off reduced, PASS", "+40.0 so", "0", "+13.4 so", "0", "0", "27,167", "88%"
   "`28 <28-release-1.4.rst>`__", "block", "16", "flat groups full / reduced in make signoff (4 h 59 min), full slack failed", "-6.3 / +5.8 so", "-0.006 / 0 so", "+10.0 / +13.5 so", "n/a", "n/a", "n/a", "n/a"
   "`29 <29-release-1.5.rst>`__", "slice", "16", "release sign-off, take in the start's cycle, PASS", "+18.0 so", "0", "+12.5 so", "0", "0", "39,582", "53%"
   "`29 <29-release-1.5.rst>`__", "top", "16", "release sign-off full, fabric input margin, PASS", "+45.0 so", "0", "+12.7 so", "0", "0", "29,819", "84%"
   "`29 <29-release-1.5.rst>`__", "top", "16", "release sign-off reduced, PASS", "+20.3 so", "0", "+15.8 so", "0", "0", "26,379", "88%"
   "`29 <29-release-1.5.rst>`__", "block", "16", "flat groups full / reduced in make signoff (5 h 49 min), full timing again without the stale pending row, all passed", "+16.8 / +16.8 so", "0 / 0 so", "+4.4 / +12.5 so", "n/a", "n/a", "n/a", "n/a"
