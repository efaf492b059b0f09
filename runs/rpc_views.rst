Partition views and the top's placement
=======================================

The top reads the partition through its LEF and Liberty views. The first views
were written from the placed partition (``probe-3``), and the top placed with
them (``rpc-2``) showed setup and hold misses of 10 to 12 ns at every
partition pin::

    slow setup WNS -11.904 ns  TNS -1759.531 ns  hold WNS -10.475 ns
    u_strip_0/request_slot[17]$_DFF_P_/D   -0.18  -10.65  -10.48 (VIOLATED)

The cause was in the view, not in the top. Before the clock tree, the
partition's clock is one unbuffered net to all 4,330 flops, and the timing
model carried its estimate as the clock path::

    timing_type : min_clock_tree_path;   values("11.95537");
    timing_type : max_clock_tree_path;   values("18.11603");

The views are now written from the partition's clock-tree database (``make
probe-abstract`` runs the tree first), one corner a session. The clock path is
then 2.5 to 3.5 ns at the slow corner. With those views the top (``rpc-3``)
placed with hold met and the top's own logic at +0.467 ns::

    slow setup WNS  -1.705 ns  TNS    -5.166 ns  hold WNS   0.037 ns
    slow top logic setup WNS   0.467 ns  TNS     0.000 ns

The remaining misses were all on ``scan_en`` and ``scan_mode`` into the
partitions, which the flow's SDC timed at the 12 ns period with a 40% budget
outside. Both are static in functional use and shift at 50 ns, and the shift
mode of sign-off holds them to 20 ns of 50. The flow SDC now gives them no
outside delay. The worst path of the top's own logic runs from a strip's report
buffer to the merger::

    u_merger.store[2][12]$_DFF_P_/D   11.38   10.92    0.47 (MET)

Not yet seen: the top's clock tree, which must take the partition's latency at
its clock pin, and routing.
