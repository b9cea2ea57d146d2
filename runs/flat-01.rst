flat-01: flat timing of the signed-off levels
=============================================

``make flat-timing`` linked the final netlists of top-17, slice-11 and tracker-07 under
``sdu_top``, read each level's extracted parasitics from its whole sign-off run (the
slice's once for each of the four instances), and timed the top's constraints in both
modes at SS and FF, one corner a session. Every session met setup and hold, and every
timed partition port met its budget:

.. code-block:: text

   mode   corner  setup WNS   setup TNS   hold WNS    hold TNS  run s
   func   SS           61.6         0.0       22.9         0.0    405
   func   FF          390.2         0.0        1.8         0.0    422
   shift  SS         3974.3         0.0       22.9         0.0    385
   shift  FF         4478.4         0.0        1.8         0.0    399

The worst setup path is inside a slice, at the store-data SRAM's read address, as in the
slice's own sign-off (61.6 ps). The worst hold path runs from ``cmt_addr[29]`` to a commit
register of the top, 1.8 ps at FF against 6.7 ps in the top's own sign-off: the
constraints time the inputs from the register nearest the mean clock arrival, and in the
flat session that mean counts the partitions' registers too. The mean arrival at each
partition's port registers lies within 8.4 ps of the top's at SS and within 4.3 ps at FF,
against the project's bound of 62.5 ps. The port table in the budgets document gives the
flat slack of every partition port. Each pair of sessions took about seven minutes on
four threads each and 12 GB each.
