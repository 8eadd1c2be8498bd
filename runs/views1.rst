Hand-off views, second pass
===========================

``make views NUM_CORES=4`` on the second pass's final database (``runs/route2.rst``), each
corner's timing view written by the flow's ``generate_abstract`` in a session of its own. It
wrote to ``build/views``: ``chickadee.lef``, ``chickadee_slow.lib``, ``chickadee_fast.lib``,
``chickadee.gds``, ``chickadee.v``, the SDC files and the slow, typical and fast SPEF of the
sign-off run. The two Liberty views differ as their corners should: the clock-to-output of
``res_data[0]`` starts at 3.471 ns in the slow view (125 C) and at 1.660 ns in the fast view
(-40 C).

The views are of a block that is not signed off (``runs/signoff2.rst``), so none is
committed yet, and no ``[[rebuilt]]`` entry checks them.
