CI placement check patterns
===========================

``make ci-place`` takes ``line_slice`` through global placement and fails on any line of its logs
that shows an unmatched constraint, an illegal macro or an unconnected supply, or on any line of the
``check_setup -verbose`` report. Its first run on a clean database failed:

.. code-block:: text

   build/line_slice/logs/global_place.log:[WARNING STA-1111] cell asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2xp5_ASAP7_75t_R B -> Y timing group combinational not found in cell asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XOR2xp5_ASAP7_75t_R.
   ci-place: FAIL

The kit's fast and slow libraries differ in a few arcs of their ``xp5`` cells, and the pattern ``not
found`` took the 84 warnings about them for unmatched constraints. These cells are on the flow's
don't-use list. The pattern now names the object kinds that a constraint looks up, as OpenSTA words
them (``port 'x' not found``, ``pin``, ``instance``, ``net``, ``clock``, ``cell``, ``library``), and
``no valid objects``.

The check was then run on a damaged copy of the SDC in ``build/ci_bad/``, in which the output delays
of ``err_go`` and ``occupancy`` were removed and a false path named a port that does not exist. It
failed on both faults:

.. code-block:: text

   build/ci_bad/logs/global_place.log:[WARNING STA-0366] port 'no_such_port' not found.
   build/ci_bad/logs/global_place.log:[WARNING STA-0471] no valid objects specified for -from.
   ci-place: FAIL

and its ``check_setup`` report reads ``There are 12 output ports missing set_output_delay`` and
``There are 12 unconstrained endpoints``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - clean SDC, first patterns
     - FAIL (84 liberty warnings matched)
   * - clean SDC, object patterns
     - pass
   * - damaged SDC, object patterns
     - FAIL (unmatched port, 12 unconstrained endpoints)

An illegal macro and an unconnected supply were not planted; their lines come from the macro checks
in ``global_place.tcl`` and the supply check in ``pdn.tcl``, which printed none on the clean database.
