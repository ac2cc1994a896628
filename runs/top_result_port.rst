Result port of the top
======================

The top was placed through detailed placement with a stand-in for the slice
abstract (the slice outline, hop pins on the slice's west and east edges and
250 ps of hop budget on each side) at SS with 5% OCV, 25 ps of setup
uncertainty and ideal clocks. Latencies come from a trial clock tree built in a
scratch copy of each placed database. The first run used a stand-in 160.272 um
wide, the later ones the slice's outline of 155.952 um.

Cause
-----

With the result pins in the north-east corner, as in the plan, placement left
the result registers near the egress in the spine and ran the outputs up to the
corner:

::

    Startpoint: u_egress.res1_valid$_DFF_P_
    Endpoint: res1_valid (output port clocked by lookup_clk)
      u_egress.res1_valid$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)   55.8
      rebuffer2700/Y (INVx2_ASAP7_75t_SL)                   243.5
      res1_valid (out)                                       344.7
                            48.6   slack (MET)

The output delay of 415 ps counts from the mean clock arrival, so sign-off
passes this whatever the clock latency is. Counted from the clock pin it leaves
393 ps for latency and output together, and the trial tree put the result
registers at 274 to 285 ps. The sum was about 630 ps.

Diagnosis
---------

Moving only the registers does not help. Fenced at the spine's east end the
registers still needed 325 ps to their pins, and their clock still had to cross
about 400 um. Whichever way the registers go, the clock and the outputs
together must cover the distance from the clock pin to the result pins, which
in the corner is about 575 um.

Fix
---

The result pins moved along the north edge to the top of the channel between
``u_slice5`` and ``u_slice6``, straight above the clock pin, about 230 um away.
After global placement a script puts each result register and the buffers in
front of it right behind its pin. The constraints now hold the result outputs
to 665 ps (415 ps plus 250 ps of clock insertion), which makes the flow keep
the register-to-pin path under 143 ps, and the top floorplan note states the
250 ps rule for the tree stage.

.. list-table::
   :header-rows: 1

   * - run
     - result output delay (ps)
     - register to pin (ps)
     - result register latency, trial tree (ps)
     - worst setup slack (ps)
   * - pins in the corner, registers free
     - 415
     - 344.7
     - 285.5
     - +48.6
   * - pins in the corner, registers fenced at the spine's east end
     - 665
     - 217.6
     - not built
     - -74.3
   * - pins and registers above the clock pin
     - 665
     - 114.0
     - 274.0
     - +29.3
   * - the same, registers put behind their pins, no fences
     - 665
     - 121.8
     - 279.5
     - +21.5
   * - the same, scan ports at 100 ps outside shift mode
     - 665
     - 127.5
     - 246.3
     - +15.8

Open
----

On the last placement the trial tree (``make kamsack_lpm.clock-trial``) gives
the result port 379.4 ps from the clock pin, 14 ps inside 393 ps. On the one
before it gave 401 ps, 8 ps over, with the same floorplan, so the default tree
alone is not enough. The 250 ps rule must be met by the tree stage, which has
not run. Every figure here rests on the stand-in abstract and on estimated
wires.
