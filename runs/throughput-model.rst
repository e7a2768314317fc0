Replay depth and reassembly window
==================================

The cycle-level estimate of the reference model (``python3 model/sru_model.py throughput``)
was run for REPLAY_DEPTH 4 to 12, 40 random chunks of 1,536 nodes over 2,048 edges a depth.
With the planned 16-beat reassembly window the whole chunk reached 1.5 IDs a cycle from depth 4,
but near three quarters full (from 1,434 to 1,536 nodes) no depth reached it::

    depth   chunk mean/worst   window mean/worst   stall cycles (queue/window/both)
      8     1.843 / 1.724      1.440 / 1.004        446 / 1097 / 95
     12     1.847 / 1.750      1.494 / 1.012        101 / 1475 / 48

At high depth the window-full stalls dominate. An ID can stay about 220 cycles in a lane near
three quarters full, which is about 40 beats of input at 1.5 IDs a cycle, so the window was
widened to 32 beats (commit e125f04)::

    depth   chunk mean/worst   window mean/worst
      7     1.939 / 1.888      1.578 / 1.320
      8     1.947 / 1.900      1.619 / 1.298

REPLAY_DEPTH stays at 8. The window grew from 5,559 to 10,485 cells and the block from 43,555 to
49,102. The worst chunks still fall below 1.5 near three quarters full; that stretch holds only
about 100 new IDs.
