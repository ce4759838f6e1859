Four-state check after the minimum resets
=========================================

``make fourstate`` (scripts at commit 3969ab8) ran the RTL top at commit
d80a850 in four-state simulation. Every variable starts unknown. Both
domains are reset for eight cycles of their own clock, the specification's
minimum, and from the release of each reset on every control output of that
domain is checked in every core cycle: ``s_axis_tready``, ``m_axis_tvalid``,
``m_axis_tuser``, ``m_axis_tlast`` and ``scan_out`` on the core side, and the
AXI4-Lite valids, readies, ``bresp``, ``rresp`` and ``irq`` on the register
side. The data buses are not checked.

After the resets the core is configured for 32 x 32 frames and enabled while
the stream stays idle (about 300 cycles). Two frames then follow, offered on
three cycles of four with the sink ready on two of three, and the last rows
drain. The tables are not loaded, so the pixel data are unknown from the
shading on, which the control outputs must not follow.

============================================== ====== ============== ===============
Design                                         Cycles Unknown cycles Result
============================================== ====== ============== ===============
RTL top                                        1,997  0              PASS
Copy of ``udc_axis_out`` without the reset of  1,997  289            FAIL, from the
``m_axis_tuser`` (``make fourstate-broken``)                         first cycle
                                                                     after reset
============================================== ====== ============== ===============

Both frames completed (FRAME_COUNT read 2) and STATUS read ACTIVE after the
start.

Not checked here: resets during a frame or during table writes, the scan
modes, and the netlist, whose flops start unknown in the same way but were
not run in this check.
