Early sign-off of the placed design
===================================

``signoff run signoff/sru.toml --early build/flow/detail_place.def`` on the placement of commit
9b0557c passed lock, placement (taps), exceptions and constrained, and failed sdc::

    FAIL  sdc  22 of 34 items passed
      fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
      fail driver/func: clk, pclk, preset_n and 11 more: ... no [[timing.port]] gives its driver
      fail input_delay/shift: apb_paddr[10] ... no [[timing.port]] gives input_ns

The specification's budgets cover the streams and APB in function and BIST and the TAP in every
mode. The scan ports, the clocks, resets and test controls, and the functional ports in scan
shift had none. The sign-off configuration now gives them budgets, equal to the function's for
the functional ports in shift and 30% of the shift period for scan data. The early run took
nine minutes on four cores.
