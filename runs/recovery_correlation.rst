===============================================================================
Reset recovery: the layout's reading against sign-off's
===============================================================================

1 Symptom
=========

On runs route-5 and route-6 the layout read the worst recovery check of
``core_rst_n`` about 0.25 ns more optimistic than sign-off. On run route-13
the layout read +1.03 ns for the asynchronous group at ss, and sign-off
(partial-13) read +0.911 ns at ``u_core.u_feed.land_now[13]``. The path was
read three ways to find where the difference comes from: by the layout's
timer and by OpenSTA, both on the layout's own extraction of route-13 (with
the kit's cut resistances), and by sign-off on its own extraction.

2 Readings
==========

The table splits the slack of the path from ``core_rst_n`` to
``land_now[13]/RESET_B`` at ss into its parts. The input delay of 4.0 ns
counts from the clock pin of the register nearest the mean clock arrival,
which each reading finds for itself.

============================== ================ ================ ================
Part (ns)                      Layout's timer   OpenSTA          Sign-off
                               (own extraction) (own extraction) (partial-13)
============================== ================ ================ ================
Reference register's clock     5.453            5.400            5.522
Reset tree, port to pin        4.285            4.285            4.512
Capture clock at the register  4.818            4.818            4.918
Recovery time                  0.378            0.378            0.376
Slack                          +1.110           +1.162           +0.911
============================== ================ ================ ================

On the same extraction the two timers agree on every stage of the reset tree
within 1 ps. They differ only in the reference register
(``u_core.g_lanes.g_lane[1].u_lane.u_gst.filtered_s4[13]`` against
``u_core.u_vectors.temporal_data[33]``), because the mean clock arrival
that picks it comes out 0.05 ns apart.

Sign-off's extraction gives the long reset-tree nets about 10% more
capacitance (535 fF against 489 fF on ``core_rst_n_tree_586``), as it does on
the nets of the slew record (``runs/electrical_eco.rst``, section 2). The
tree from the port to the pin is then 0.227 ns slower. The clock tree is
slower too, which moves the reference register 0.122 ns later and the
capture clock 0.100 ns later, and these two largely cancel.

3 Cause and what was done
=========================

On route-13 the layout read the path 0.199 ns better than sign-off. The
capacitance that the two extraction engines give to long, heavily loaded
nets accounts for 0.251 ns of it, and the layout's choice of reference
register takes back 0.052 ns. The cut resistances, the other difference of the
extractions, now follow the kit in the ECO and final stages. The
capacitance difference is not the flow's to remove, since the layout's
extraction engine is the layout tool's own, and was not corrected. The
margin of the reset recovery checks at sign-off (+0.911 ns) covers it.
A setup margin on the reset paths in the layout's repair, or an extraction
in the flow calibrated to sign-off's, would be the next steps if recovery
became critical.

4 Not checked
=============

Only the worst recovery path was split in this way, and only at ss. The
hold side of the reset checks (removal) was not compared.
