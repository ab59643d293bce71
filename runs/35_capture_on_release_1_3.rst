Run 35: the capture mode timed on release 1.3's layout
=======================================================

``signoff run signoff/trk.toml -D build=<run 33's build> --only timing,crossings`` with the capture mode of 4a7dc68,
on run 33's routed layout, which was built without any capture constraint. The crossings check was run again once
the lane and host entries had taken ``modes = ["func"]``. ``make capture-paths`` then listed the capture hold paths
by class on run 33's sign-off parasitics.

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 97 s
   PASS  slack        66 of 66 items passed, 426 s
   PASS  clocks       24 of 24 items passed, 660 s
   PASS  sdc          36 of 36 items passed, 661 s
   SIGNOFF PARTIAL trk (not signed off): 9 passed

The capture mode's worst hold is +0.171 ns at ff_n40C_1v95 and +0.646 ns at ss_100C_1v60, the same paths and figures
as shift, since the worst capture hold path is a chain link (Q into SCD), which capture times too. Setup has 16.5 ns
in hand. The paths that only capture times all meet hold by 0.17 ns or more:

.. code-block:: text

   capture hold paths, run 33's layout, corner ff_n40C_1v95, sign-off parasitics
   default       scan     endpoints_under_0.30_ns   4593  worst_hold_ns 0.171
   default       lockup   endpoints_under_0.30_ns      3  worst_hold_ns 0.264
   default       port     endpoints_under_0.30_ns     39  worst_hold_ns 0.217
   default       between  endpoints_under_0.30_ns     63  worst_hold_ns 0.178
   default       within   endpoints_under_0.30_ns    786  worst_hold_ns 0.171
        0.178  between l1   core u_l1_fifo.wr_gray[2]$_DFFE_PP_/Q -> u_l1_fifo.u_wr_gray_sync2.u_stage0/D
        0.182  between host core u_host.req_level$_DFFE_PP0P_/Q -> u_host.u_req_sync.u_stage0/D
        0.217  port    -    l1   l1_epoch -> u_l1_frontend.epoch_in$_DFF_PP0_/D
        0.264  lockup  core core u_capture/l1_s3_data[30]$_DFF_P_/Q -> scan_lockup_0_428/D

At ss_100C_1v60 no capture hold path is under 0.3 ns. So release 1.3 would already have met the capture targets at
sign-off. The margin comes from the func and shift repairs, whose 0.1 ns hold margin on placement estimates covers
the short lane and Gray paths on the way, and not from anything that looks at capture. On placement estimates after
the clock tree, the same layout missed capture hold at the ports by up to 0.086 ns (the host reset into its
synchronizer's removal check, and the lane data into their first flops at zero minimum input delay), which the flow
would never have seen. The flow therefore times and repairs capture too (runs 36 and 37).
