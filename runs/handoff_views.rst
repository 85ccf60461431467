Hand-off SDCs and on-chip variation in the views
=================================================

Release 1.1's hand-off had two faults that its checks did not show. Its SDCs were copies of the sign-off SDCs, which call the
sign-off tool's ``at_mean_arrival`` after ``source /opt/signoff/sdc.tcl``, so a chip team could not read them. And its Liberty
views left the SDC's 5% derates out of the input constraints, so with those derates they read inputs better than the block. The
views check allowed that, up to 0.25 ns, and compared only each port group's worst slack.

Hand-off SDCs
-------------

With a propagated clock, OpenSTA starts an input delay that has a ``-reference_pin`` at that pin's late clock arrival for ``-max``
and at its early one for ``-min``, with the derates applied, and it moves an output delay's capture edge to the same arrivals.
``flow/lib/views_sdc.tcl`` now writes an SDC for each mode and corner in ``make views``, from the sign-off SDC read as sign-off
reads it, with each input delay raised and each output delay lowered by the reference register's arrival. On run f16c470's base
database at the slow corner that register is ``u_evidence.e3_center_backward[9]`` for ``core_clk`` (2.114 ns late, 1.913 ns
early) and ``status_uncovered_count[11]`` for ``fab_clk`` (0.594 and 0.538 ns), so a hub input's 2.55 ns becomes 4.664 ns. The
subtraction at the outputs was confirmed by the check below, which agrees within 1 ps only with it.

``scripts/check_handoff_sdc.tcl`` times the final netlist and SPEF with the sign-off SDC in OpenROAD and with the hand-off SDC in
plain ``sta``, in separate sessions, and compares each port group's worst setup and hold slack. On release 1.1's
``handoff/base/occ_func.sdc`` it stops:

.. code-block:: text

   slow func: the handoff session failed, see .../check_sdc/func_slow_handoff.log
     Error: occ_func_slow.sdc, 47 the hand-off SDC reads another file: /opt/signoff/sdc.tcl
   HANDOFF SDC FAIL: 1 port groups or sessions missing or more than 0.005 ns apart

With the hub inputs' ``-max`` delay 0.1 ns larger in a copy of ``occ_func_slow.sdc``, the three hub input groups fail by 0.100 ns.

Variation at the inputs
-----------------------

The views check, rewritten to compare every port with the SDC's derates, fails on release 1.1's base views at every corner
(393 ports over the three corners):

.. code-block:: text

   slow   map_out_ready        input      3.380    3.596  +0.215    -0.940   -0.851  +0.089  FAIL
   slow   frame_start          input      2.005    2.177  +0.172    -0.483   -0.330  +0.153  FAIL
   slow: 204 ports compared, view minus flat from -0.002 to +0.215 ns
   VIEWS CHECK FAIL: 393 ports missing or outside the limits

``flow/lib/views_model.tcl`` now times each input flat, edge by edge and clock by clock, with and without the derates, and raises
its setup and hold constraints by the difference. With that alone (a run of the working tree before the margin) the base outline
passed and the narrow one failed on three ports by 1 to 2 ps, where ``write_timing_model``'s own tables read better than flat timing:

.. code-block:: text

   slow   map_in_data[21]      input      4.871    4.858  -0.013    -0.832   -0.820  +0.012  FAIL
   typ    ahb_hrdata[15]       output     2.468    2.478  +0.011     0.951    0.941  -0.010  FAIL
   fast   ahb_hrdata[15]       output     3.282    3.294  +0.012     0.620    0.609  -0.011  FAIL

Every input constraint and clock-to-output table therefore carries a further 15 ps margin, raised in the model and lowered in
its minimum copy. ``make views`` at commit 74a895d on run f16c470's databases then passed both checks on both outlines.

.. list-table::
   :header-rows: 1

   * - Views
     - Outline
     - Slow corner, view minus flat
     - Views check
     - Hand-off SDC check
   * - release 1.1
     - base
     - -0.002 to +0.215 ns
     - fail, 393 ports
     - fail, reads ``/opt/signoff/sdc.tcl``
   * - commit 74a895d
     - base
     - -0.027 to -0.006 ns
     - pass
     - pass, every group within 1 ps
   * - commit 74a895d
     - narrow
     - -0.028 to -0.003 ns
     - pass
     - pass, every group within 1 ps

Not run: sign-off's ``rebuilt`` check on the new files, which the next release run commits to ``handoff/``, and the views at
loads or input transitions other than the SDC's.
