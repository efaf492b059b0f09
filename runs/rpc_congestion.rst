Top floorplan and congestion
============================

The top's core width follows the data flow: two partitions, two strips of top
logic beside their port edges, two bank columns and the centre gap. Its height
then gives 45% utilization as the plan counts it::

    core width       2 x 526.24 + 305.90 + 305.90 + 2 x 683.10 + 248.40 = 3278.88 um
    core             3278.88 x 2826.08 = 9266377 um2, utilization 45.0%

With strips of 120 um and a centre gap of 80 um the first placements
overflowed in global routing, because about 1,300 nets cross the column's
middle and only the strips and the gap carry vertical wires there. The strips
were widened to 306 um and the gap to 248 um. The middle channel, which carries
port 0 of rows 1 and 2, went from 80 um to 121.7 um, and the 15-round overflow
fell from 37,772 to 16,295. The two read channels stay at 80.3 um.

``rpc-5`` after detailed placement, one corner a session::

    slow setup WNS   1.727 ns  TNS     0.000 ns  hold WNS  -0.036 ns
    fast setup WNS   4.473 ns  TNS     0.000 ns  hold WNS  -0.048 ns

The worst setup endpoints are ``u_bank_6`` ``addr1`` after the crossbar's
arbitration (+1.73 ns) and the strip 0 lane 0 request buffer (+1.87 ns). The
only hold miss is a removal check at ``u_axi_slave.waiting``, before any clock
tree.

The remaining overflow (met2 7,360, met4 4,613, met1 2,975, met3 1,273, met5
74) is mostly vertical wiring forced over the middle banks by the writer's
port-0 data trees, whose repair buffers land in the read channels. A region
keeping the writer and scanner at the column's north end raised the overflow
from 42k to 76k and cost the port-0 read path 0.47 ns, so they sit in the centre
gap. The next step is a guide for the port-0 collar and buffer trees in the gap
and the port-0 channel; detailed routing waits for it.
