.. list-table:: Power by class of cell (mW)
   :header-rows: 1

   * - class
     - release 1.4
     - pimd_t3
     - change
   * - clock
     - 2.900
     - 3.477
     - +0.577
   * - sequential
     - 5.646
     - 7.035
     - +1.389
   * - hold
     - 0.436
     - 0.411
     - -0.025
   * - repair
     - 1.808
     - 1.763
     - -0.045
   * - logic
     - 3.402
     - 3.843
     - +0.441
   * - macro
     - 38.938
     - 38.937
     - -0.001
   * - total
     - 53.130
     - 55.466
     - +2.336

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - unit
     - release 1.4
     - pimd_t3
     - change
   * - u_capture
     - 29.754
     - 29.754
     - +0.000
   * - u_injector
     - 6.898
     - 7.599
     - +0.701
   * - u_train
     - 3.768
     - 5.249
     - +1.481
   * - u_gram[2]
     - 2.619
     - 2.619
     - +0.000
   * - u_gram[3]
     - 2.619
     - 2.619
     - +0.000
   * - u_gram[0]
     - 2.619
     - 2.619
     - +0.000
   * - u_gram[1]
     - 2.619
     - 2.619
     - +0.000
   * - u_orx_fifo
     - 1.003
     - 1.014
     - +0.011
   * - u_regs
     - 0.158
     - 0.156
     - -0.002
   * - u_clkrst
     - 0.087
     - 0.076
     - -0.011
   * - u_seq
     - 0.086
     - 0.082
     - -0.004
   * - u_solver
     - 0.070
     - 0.149
     - +0.079
   * - top (clock tree and clock gates)
     - 0.668
     - 0.771
     - +0.103
   * - top (repair buffers)
     - 0.095
     - 0.066
     - -0.029
   * - top (other combinational)
     - 0.061
     - 0.069
     - +0.008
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
     - 55.464
     - +2.335

.. list-table:: Power by clock domain (mW)
   :header-rows: 1

   * - domain
     - release 1.4
     - pimd_t3
     - change
   * - core_clk
     - 7.802
     - 8.552
     - +0.750
   * - train_clk
     - 33.747
     - 35.225
     - +1.478
   * - solve_clk
     - 0.134
     - 0.225
     - +0.091
   * - aclk
     - 0.104
     - 0.112
     - +0.008
   * - orx_clk
     - 0.785
     - 0.801
     - +0.016
   * - solve_clk + train_clk
     - 10.427
     - 10.428
     - +0.001
   * - unassigned
     - 0.130
     - 0.123
     - -0.007
   * - total
     - 53.129
     - 55.466
     - +2.337

.. list-table:: Hold buffers by cause
   :header-rows: 1

   * - hold cause
     - release 1.4
     - pimd_t3
     - change
   * - same domain
     - 490
     - 405
     - -85
   * - core_clk <-> divided clock crossing
     - 1,174
     - 1,002
     - -172
   * - other crossing
     - 173
     - 191
     - +18
   * - scan shift
     - 859
     - 2,786
     - +1,927
   * - port input
     - 660
     - 506
     - -154
   * - macro
     - 604
     - 724
     - +120
   * - total
     - 3,960
     - 5,614
     - +1,654

The sign-off total of release 1.4 is 81.129 mW; the tables above leave out the fixed macro power of the specification, which the sign-off adds on top.

The sign-off total of pimd_t3 is 83.465 mW; the tables above leave out the fixed macro power of the specification, which the sign-off adds on top.
