.. list-table:: Power by class of cell (mW)
   :header-rows: 1

   * - class
     - release 1.4
     - pimd_t3
     - change
   * - clock
     - 2.900
     - 3.219
     - +0.319
   * - sequential
     - 5.646
     - 7.063
     - +1.417
   * - hold
     - 0.436
     - 0.591
     - +0.155
   * - repair
     - 1.808
     - 1.460
     - -0.348
   * - logic
     - 3.402
     - 3.878
     - +0.476
   * - macro
     - 38.938
     - 38.937
     - -0.001
   * - total
     - 53.130
     - 55.148
     - +2.018

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - unit
     - release 1.4
     - pimd_t3
     - change
   * - u_capture
     - 29.754
     - 29.767
     - +0.013
   * - u_injector
     - 6.898
     - 7.555
     - +0.657
   * - u_train
     - 3.768
     - 5.140
     - +1.372
   * - u_gram[2]
     - 2.619
     - 2.620
     - +0.001
   * - u_gram[3]
     - 2.619
     - 2.620
     - +0.001
   * - u_gram[0]
     - 2.619
     - 2.620
     - +0.001
   * - u_gram[1]
     - 2.619
     - 2.620
     - +0.001
   * - u_orx_fifo
     - 1.003
     - 1.024
     - +0.021
   * - u_regs
     - 0.158
     - 0.193
     - +0.035
   * - u_clkrst
     - 0.087
     - 0.078
     - -0.009
   * - u_seq
     - 0.086
     - 0.108
     - +0.022
   * - u_solver
     - 0.070
     - 0.120
     - +0.050
   * - top (clock tree and clock gates)
     - 0.668
     - 0.595
     - -0.073
   * - top (repair buffers)
     - 0.095
     - 0.011
     - -0.084
   * - top (other combinational)
     - 0.061
     - 0.077
     - +0.016
   * - top (hold buffers)
     - 0.005
     - 0.003
     - -0.002
   * - top (flops and latches)
     - 0.000
     - 0.000
     - +0.000
   * - total
     - 53.129
     - 55.151
     - +2.022

.. list-table:: Power by clock domain (mW)
   :header-rows: 1

   * - domain
     - release 1.4
     - pimd_t3
     - change
   * - core_clk
     - 7.802
     - 8.415
     - +0.613
   * - train_clk
     - 33.747
     - 35.147
     - +1.400
   * - solve_clk
     - 0.134
     - 0.193
     - +0.059
   * - aclk
     - 0.104
     - 0.120
     - +0.016
   * - orx_clk
     - 0.785
     - 0.791
     - +0.006
   * - solve_clk + train_clk
     - 10.427
     - 10.428
     - +0.001
   * - unassigned
     - 0.130
     - 0.054
     - -0.076
   * - total
     - 53.129
     - 55.148
     - +2.019

.. list-table:: Hold buffers by cause
   :header-rows: 1

   * - hold cause
     - release 1.4
     - pimd_t3
     - change
   * - same domain
     - 490
     - 335
     - -155
   * - core_clk <-> divided clock crossing
     - 1,174
     - 1,005
     - -169
   * - other crossing
     - 173
     - 131
     - -42
   * - scan shift
     - 859
     - 2,101
     - +1,242
   * - port input
     - 660
     - 549
     - -111
   * - macro
     - 604
     - 404
     - -200
   * - total
     - 3,960
     - 4,525
     - +565

The sign-off total of release 1.4 is 81.129 mW; the tables above leave out the fixed macro power of the specification, which the sign-off adds on top.

The sign-off total of pimd_t3 is 83.148 mW; the tables above leave out the fixed macro power of the specification, which the sign-off adds on top.
