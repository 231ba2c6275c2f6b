s03 Correlation of the router's timer with the sign-off
=======================================================

A metal-only change is planned on the router's timer, so the respin holds it to the sign-off within 5 ps on worst setup at SS and worst hold at FF of the same routed layout. ``scripts/correlate.py`` times the layout in the router one corner a session, with that corner's Liberty and the register files' one view, reading the parasitics before and again after the constraints as the sign-off does, and compares each session's worst slack with the sign-off's figure of mode ``func``. It fails where the flow's own parasitics (the open extractor's) lie more than 5 ps from the sign-off, and it is seen to fail on the sign-off's figures with the setup slack moved (``tests/cases/correlation_setup_moved.sed``).

Wire values
-----------

``make respin-layer-rc`` decodes every signal and clock net's routed wires in release 1.0.1's final database (318,610 um over 46,209 nets, the database's own total) and fits per-layer resistance and capacitance, and per-cut resistance, to the sign-off's SPEF of that layout by least squares. Resistance fits every net within 0.7% at the 90th percentile. Capacitance is 46% coupling, which no single value a layer can follow net by net, so its median error is 12% (9.6% on nets of 10 um or more) while the total is within 0.4%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed (um)
     - R fitted (ohm/um)
     - R platform
     - C fitted (fF/um)
     - C platform
   * - M2
     - 52,595
     - 29.75
     - 46.23
     - 0.1769
     - 0.1845
   * - M3
     - 93,484
     - 31.29
     - 36.33
     - 0.1389
     - 0.1540
   * - M4
     - 71,418
     - 18.03
     - 20.31
     - 0.1666
     - 0.1894
   * - M5
     - 48,282
     - 18.99
     - 19.30
     - 0.1603
     - 0.1716
   * - M6
     - 41,024
     - 11.88
     - 11.86
     - 0.1689
     - 0.1761
   * - M7
     - 11,403
     - 12.51
     - 12.53
     - 0.1438
     - 0.1470

The cuts fit at 17.6 to 17.8 ohm on V1 to V3, 12.2 on V4 and V5 and 8.6 on V6, against the platform's 17.2, 11.8 and 8.2. The signal nets' value for placement estimates, which have no vias, is their extracted resistance over their routed length with vias, 47.5 ohm/um against the platform's 32.3, and 0.161 fF/um against 0.173. The numbers stand in ``flow/respin.tcl`` as the fit printed them, and the shared settings keep the platform's values.

On release 1.0.1's layout the fit took the router's global-route estimate from -22.6 to -15.6 ps of the sign-off's setup slack at SS. The rest is the global router's choice of layers, which no single value a layer corrects: on the worst path one net is routed 9.8 um on M4 and estimated as 2.9 um on M4 and 9.2 um on M6. The router's own extractor read -9.3 ps there, with 11% more capacitance than the sign-off's (1.6 times the ground and 0.54 times the coupling capacitance), and its options for coupling threshold, search reach and context depth moved nothing. The open extractor, which the sign-off runs, gives the sign-off's SPEF byte for byte but its date, so the respin's flow extracts its routed layout with it (``flow/extract.tcl``), at the ECO stage, at the final stage and for the skew check.

Result on the respin's layout
-----------------------------

``make respin-correlation`` on the layout of run s02, against that run's sign-off (2.5 minutes):

.. code-block:: text

   corner wires    rc          setup_ps  hold_ps  signoff_ps  difference_ps
   SS     router   platform       101.9     35.9       106.0           -4.1
   SS     open     platform       105.9     35.7       106.0           -0.1
   SS     global   platform        94.1     35.6       106.0          -11.9
   SS     global   fitted         103.4     34.9       106.0           -2.6
   SS     spef     platform       105.9     35.7       106.0           -0.1
   FF     router   platform       274.2     15.0        15.2           -0.2
   FF     open     platform       277.3     15.1        15.2           -0.1
   FF     global   platform       258.9     13.7        15.2           -1.5
   FF     global   fitted         262.6     14.9        15.2           -0.3
   FF     spef     platform       277.3     15.1        15.2           -0.1
   CORRELATION PASS

.. list-table::
   :header-rows: 1

   * - The router's timer against the sign-off
     - Setup at SS
     - Hold at FF
   * - before the calibration, the router's own extraction
     - -4.1 ps
     - -0.2 ps
   * - before the calibration, global-route estimate on the platform's values
     - -11.9 ps
     - -1.5 ps
   * - after, global-route estimate on the fitted values
     - -2.6 ps
     - -0.3 ps
   * - after, the flow's extraction (the open extractor)
     - -0.1 ps
     - -0.1 ps

The extracted rows end at the sign-off's own worst setup path at SS (the return-buffer register file to ``u_dcs.decoded_uncorrectable[6]``), and the open extractor's and the SPEF's at its worst hold end at FF (``u_mirror.open_banks[22]``). The global estimates put the worst setup end elsewhere (``u_host_cmd`` and ``u_history`` registers), and the router's own extraction and the estimates put the worst hold end on other scan and DFI input registers within 1.5 ps. On this layout the router's own extraction also lies within 5 ps, while on release 1.0.1's it did not. The flow's timing is now the sign-off's to 0.1 ps, and the estimate that repair uses before detailed routing is within 2.6 ps, where it was 11.9 ps short with the platform's values. Not checked: the typical corner, and modes other than ``func``, which share ``func``'s worst setup and hold paths in the sign-off.
