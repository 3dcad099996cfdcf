=============================
Flat timing at placement
=============================

``make flat-timing`` writes each level's placed netlist with an estimated
SPEF, links the top with its eight partitions in OpenSTA, reads the
partition SPEF once per instance, and times the whole block at the slow
corner in func mode with ideal clocks. It replaces the composed estimate in
placement_timing.rst, which had rested on the partitions' placed timing
models for the top's own figure.

The first flat run (commit 0f3db25 RTL, placed databases of runs
placement_timing.rst) found a path that neither level showed alone::

    Startpoint: u_pair7/... perr_valid register
    Endpoint:   u_core_ctrl.perr_first_q[*]
       161 ps   leaves u_pair7 on its output buffer (10 loads)
     ~1080 ps   a 16-deep priority chain of AO221, OR3 and AO21 gates
    -120.3 ps   slack (VIOLATED), 10 endpoints

The partition's timing model had hidden it. The top now registers the
parity reports as they arrive and takes the lowest reporting bank from those
registers with a one-hot select (commit f9faeb7), which moves parity_error
one edge later, within the interface's limit of four.

.. list-table::
   :header-rows: 1

   * - path
     - composed estimate
     - first flat run
     - after the fix (commit f9faeb7)
   * - worst
     - -8
     - -120.3 (perr_valid into the parity log)
     - -21.3 (rd_valid into the sweep counter); +17.1 after the sweep check fix
       (commit da1bea3, rst_n into issue_ready)
   * - TNS (ns)
     -
     - -0.900
     - -0.101
   * - rd_valid to ret_valid
     - -8
     - +88.0
     - +64.6 and more
   * - rd_data to ret_data
     - +34
     - +122.4
     - met
   * - coll_head_done to coll_all_done
     - +37
     - +88.6
     - met
   * - top alone (rst_n to issue_ready)
     - +18.8
     - +18.7
     - met

The worst path was then the sweep sequencer's drain check, which read every
bank's rd_valid in the cycle it arrived. Registering that check, as for the
parity reports, left the whole block meeting the period flat at placement:
worst slack +17.1 ps (rst_n into issue_ready), TNS 0, with the return bus at
+95 ps and more.

Every net but the ideal clock nets and 29 AHB input bits that drive nothing
carries parasitics; a top netlist with one partition missing, and the top's
SPEF read in place of a partition's, both fail the check.

Not checked: hold, the fast corner, shift mode and propagated clocks.
