=============================================
X-2: a completion credit fault and the bench
=============================================

The fault: in ``rtl/amm_completion_xbar.sv``, line 82, the credit count of each slice added
``{1'b1, cpl_credit[slice]}`` in place of ``{1'b0, cpl_credit[slice]}``, so that it gained two every
cycle. It was applied to a copy of the RTL outside the repository; the RTL of the repository is
unchanged.

What was run
------------

1. The twelve bench runs on the fault, built by hand with the Verilator command of signoff's bench group
   (the bench of commit 925091b): all twelve printed BENCH PASS. The printed figures moved: the one_slice
   run's puts with their completions read 500.0 dispatches per 1,000 cycles against 666.7 on the RTL as it
   is, the random run 3,511.2 against 3,520.0, and the case runs reached their steps at other cycles. No
   run judged any of these.
2. The same one_slice run with seeds 1 to 12 on both: the RTL as it is gave 666.7 at every seed, the fault
   495.0 to 503.3.
3. A scratch monitor bound into ``amm_slice_input`` (outside the repository, since the bench may not reach
   inside the design) counted why slice 0 issued its completions in the one_slice run. On the RTL as it
   is: 35 on a full completion FIFO, 398 after waiting two cycles, 416 with the slot free. On the fault:
   388, 178 and 192. The fault lands more completions on the slice than its two credits allow, its FIFO
   fills, and completions take the issue slot at once.

The check
---------

At commit 61339ee the one_slice run fails when the puts with their completions dispatch fewer than two
thirds of the 600 measured cycles, less eight issue slots (``SLOT_SLACK``) for the window's edges: at
least 392 of 600. The share comes from the specification's issue order: a completion yields the slot for
two cycles, so the slice issues two requests and then one completion.

- ``signoff run signoff/amm_top.toml --only bench`` on a copy of the repository at 61339ee with the fault
  in it: FAIL, 15 of 16 items, ``one_slice: puts with their completions: 300 dispatches in 600 cycles,
  fewer than 0.667 of the cycles less 8``.
- A completion credit reset to three in place of two (``COMPLETION_CREDITS``), in the same scratch build,
  also fails there with 300 dispatches.
- ``signoff run signoff/amm_top.toml --only lock,design,bench,mutants,coverage -j 8`` at 61339ee, as CI
  runs it: lock, design, bench (16 of 16, 83 s), coverage and mutants (643 s) pass, with the figure
  ``bench_one_slice_completed_requests_per_kcycle=666.7``. The mutant group's three survivors are those
  that X-1 lists: the IGNORED counter's saturation constant, the probe scanner's group counter and the
  configuration write data register.

The check adds no cycles: the one_slice run took 3.42 s of CPU in the scratch build against 3.36 s
before it.
