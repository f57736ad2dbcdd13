Port budgets after the clock tree
=================================

The first partition run through global routing read its constraints with
``clock_tree_built`` unset in every stage after the tree. The port budgets
then counted from the ideal clock edge, while the registers were clocked some
200 ps later, so every input port looked like a hold miss and every output a
setup miss::

    path    -54.8 ps  depth  2  u_bins.pix_index_q[1]$_SDFF_PP0_/QN -> pix_index[1]
    tns min -242306.4

Hold repair spent 1,166 buffers on those ports. Every stage after the tree now
sets ``clock_tree_built`` before it loads the design, so the budgets count from
the mean arrival at the registers, as at sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
     - hold buffers at global route
   * - ports from the ideal clock
     - -54.8
     - -167.2
     - -242,306
     - 1,166
   * - ports from the tree
     - +10.8
     - +9.4
     - 0
     - 96

Both figures are before repair at global route. The same setting is needed in
the sessions that write the timing views.
