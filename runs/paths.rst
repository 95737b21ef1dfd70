Worst paths of the release run
==============================

Excerpts of the sign-off timing reports of run signoff-10 (the first release run of
release 1.1, on commit ``ec03508``, layout route-14), mode ``func``. The release run
signoff-11 on ``b45ce71`` has the same layout and the same slacks. The clock tree lines are
cut where marked. The paths of release 1.0 (signoff-8, route-13) follow.

Worst setup path at SS (signoff-10)
-----------------------------------

From ``timing/func/SS/setup.rpt``. The path runs from the aggressor solver's
``partial`` register through its sum of products, a chain of full adders, to the
``product`` register, +26.2 ps::

  Startpoint: u_input_side.u_joint_estimator.u_solver.partial[99]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_input_side.u_joint_estimator.u_solver.product[39]$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: max
  
  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
      ...
                      0.0336    0.0031    0.3001 ^ u_input_side.u_joint_estimator.u_solver.partial[99]
       5    5.6921    0.0677    0.0943    0.3944 v u_input_side.u_joint_estimator.u_solver.partial[99]
       2    3.7702    0.0555    0.0374    0.4318 ^ rebuffer4431/Y (INVx1_ASAP7_75t_SL)
       1    1.5234    0.0602    0.0738    0.5056 v _111855_/SN (FAx1_ASAP7_75t_L)
       3    2.1074    0.0810    0.0898    0.5954 v _111856_/SN (FAx1_ASAP7_75t_L)
       3    1.8165    0.0247    0.0387    0.6341 v _111859_/Y (AO22x1_ASAP7_75t_SL)
       2    1.5742    0.0238    0.0476    0.6817 v _111861_/Y (OA33x2_ASAP7_75t_L)
       1    0.5085    0.0171    0.0144    0.6961 ^ _111876_/Y (NAND2x1_ASAP7_75t_L)
       1    0.9397    0.0205    0.0298    0.7260 ^ _111877_/Y (AO32x1_ASAP7_75t_L)
       2    1.6513    0.0219    0.0211    0.7470 ^ _111879_/Y (AO21x1_ASAP7_75t_SL)
       1    1.5861    0.0218    0.0116    0.7586 v _129612_/Y (AOI21x1_ASAP7_75t_SL)
       1    1.4798    0.0678    0.0353    0.7939 ^ _129613_/CON (FAx1_ASAP7_75t_L)
       1    0.6630    0.0432    0.0293    0.8232 v _129614_/CON (FAx1_ASAP7_75t_L)
       1    1.4659    0.0274    0.0187    0.8419 ^ _129615_/Y (INVx1_ASAP7_75t_SL)
       1    1.7837    0.0571    0.0304    0.8724 v _129617_/CON (FAx1_ASAP7_75t_L)
       1    0.6396    0.0555    0.0329    0.9052 ^ _129619_/CON (FAx1_ASAP7_75t_L)
       1    1.4911    0.0257    0.0151    0.9203 v _129620_/Y (INVx1_ASAP7_75t_SL)
       1    0.6654    0.0561    0.0277    0.9481 ^ _138921_/CON (FAx1_ASAP7_75t_L)
       1    1.4871    0.0259    0.0151    0.9632 v _138922_/Y (INVx1_ASAP7_75t_SL)
       1    0.6647    0.0561    0.0278    0.9910 ^ _138959_/CON (FAx1_ASAP7_75t_L)
       1    1.5433    0.0263    0.0155    1.0064 v _138960_/Y (INVx1_ASAP7_75t_SL)
       1    1.5201    0.0679    0.0308    1.0373 ^ _138961_/CON (FAx1_ASAP7_75t_SL)
       1    0.6464    0.0476    0.0466    1.0839 v _138962_/SN (FAx1_ASAP7_75t_SL)
       1    0.5709    0.0199    0.0130    1.0969 ^ _138963_/Y (INVx1_ASAP7_75t_SL)
                      0.0199    0.0000    1.0970 ^ u_input_side.u_joint_estimator.u_solver.product[39]
                                          1.0970   data arrival time
  
                                0.8890    0.8890   clock core_clk (rise edge)
                                0.0000    0.8890   clock source latency
      ...
                      0.0241    0.0010    1.1346 ^ u_input_side.u_joint_estimator.u_solver.product[39]
                               -0.0270    1.1076   clock uncertainty
                                0.0394    1.1470   clock reconvergence pessimism
                               -0.0238    1.1232   library setup time
                                          1.1232   data required time
  -------------------------------------------------------------------------------------
                                          1.1232   data required time
                                         -1.0970   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0262   slack (MET)

Worst hold path at FF (signoff-10)
----------------------------------

From ``timing/func/FF/hold.rpt``. The path is a scan link between two copies of the
serving writer's divisor behind one clock gate, +11.8 ps::

  Startpoint: u_serving_writer.divisor_copy[0][0][3]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_serving_writer.divisor_copy[0][1][3]$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: min
  
  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
      ...
                      0.0187    0.0016    0.1590 ^ u_serving_writer.divisor_copy[0][0][3]$_DFF_P_/CLK 
       2    1.9503    0.0163    0.0272    0.1862 v u_serving_writer.divisor_copy[0][0][3]$_DFF_P_/QN (
                      0.0163    0.0001    0.1863 v u_serving_writer.divisor_copy[0][1][3]$_DFF_P_/SI (
                                          0.1863   data arrival time
  
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
      ...
                      0.0214    0.0023    0.1866 ^ u_serving_writer.divisor_copy[0][1][3]$_DFF_P_/CLK 
                                0.0080    0.1946   clock uncertainty
                               -0.0269    0.1677   clock reconvergence pessimism
                                0.0068    0.1745   library hold time
                                          0.1745   data required time
  -------------------------------------------------------------------------------------
                                          0.1745   data required time
                                         -0.1863   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0118   slack (MET)

Release 1.0
-----------
Excerpts of the sign-off timing reports of run signoff-8 (the release run on commit
``c3d28c8``, layout route-13), mode ``func``. The clock tree lines are cut where
marked. In mode ``shift`` the worst hold path is the same, and the worst setup slack
at SS is +250.0 ps.

Worst setup path at SS (signoff-8)
----------------------------------

From ``timing/func/SS/setup.rpt``. The path is the upper partial sum of the UE search
space hash (``sum_high`` of the ``Y_k`` product by 39,827 in ``search_space``), a chain
of 15 full adders and a majority gate after the ``partial`` register::

  Startpoint: u_candidate_combiner.u_search_space.partial[46]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_candidate_combiner.u_search_space.sum_high[23]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: max
    ...
                      0.0364    0.0018    0.2998 ^ u_candidate_combiner.u_search_space.partial[46]$_DFFE_PP_/CLK (SDFHx1
       4    2.2875    0.0395    0.0756    0.3754 v u_candidate_combiner.u_search_space.partial[46]$_DFFE_PP_/QN (SDFHx1_
       1    1.4875    0.0149    0.0294    0.4048 v _094757_/Y (OR2x2_ASAP7_75t_SL)
       1    0.6863    0.0518    0.0250    0.4298 ^ _094759_/CON (FAx1_ASAP7_75t_L)
       1    1.5941    0.0257    0.0154    0.4452 v _094760_/Y (INVx1_ASAP7_75t_SL)
       1    1.9014    0.0759    0.0408    0.4860 ^ _115665_/CON (FAx1_ASAP7_75t_L)
       1    1.9204    0.0540    0.0283    0.5143 v _115734_/CON (FAx1_ASAP7_75t_SL)
       1    1.8239    0.0698    0.0369    0.5512 ^ _115737_/CON (FAx1_ASAP7_75t_SL)
       1    1.4921    0.0480    0.0332    0.5844 v _130951_/CON (FAx1_ASAP7_75t_L)
       1    0.6381    0.0551    0.0331    0.6175 ^ _130952_/CON (FAx1_ASAP7_75t_L)
       1    1.5632    0.0262    0.0155    0.6329 v _130953_/Y (INVx1_ASAP7_75t_SL)
       1    0.6554    0.0557    0.0278    0.6608 ^ _130964_/CON (FAx1_ASAP7_75t_L)
       1    1.5987    0.0267    0.0157    0.6765 v _130965_/Y (INVx1_ASAP7_75t_SL)
       1    1.5020    0.0709    0.0370    0.7134 ^ _130967_/CON (FAx1_ASAP7_75t_L)
       1    1.5258    0.0516    0.0384    0.7518 v _131028_/CON (FAx1_ASAP7_75t_L)
       1    1.5080    0.0694    0.0437    0.7955 ^ _131029_/CON (FAx1_ASAP7_75t_L)
       2    1.5692    0.0517    0.0385    0.8340 v _131034_/CON (FAx1_ASAP7_75t_L)
       1    1.8349    0.0185    0.0360    0.8700 v _131038_/Y (MAJx2_ASAP7_75t_SL)
       1    1.5361    0.0714    0.0352    0.9052 ^ _131039_/CON (FAx1_ASAP7_75t_L)
       1    1.4926    0.0497    0.0302    0.9354 v _131072_/CON (FAx1_ASAP7_75t_SL)
       1    1.4914    0.0692    0.0430    0.9784 ^ _131074_/CON (FAx1_ASAP7_75t_L)
       2    1.1427    0.0463    0.0343    1.0127 v _131084_/CON (FAx1_ASAP7_75t_L)
       3    1.8479    0.0168    0.0288    1.0415 v _131086_/Y (OR2x2_ASAP7_75t_SL)
       1    1.0878    0.0225    0.0487    1.0902 v _131152_/Y (AO332x1_ASAP7_75t_L)
       1    0.5616    0.0350    0.0152    1.1054 ^ _131170_/Y (OAI22x1_ASAP7_75t_L)
                      0.0350    0.0000    1.1054 ^ u_candidate_combiner.u_search_space.sum_high[23]$_DFFE_PP_/D (SDFHx1_
                                          1.1054   data arrival time
    ...
                      0.0310    0.0014    1.1463 ^ u_candidate_combiner.u_search_space.sum_high[23]$_DFFE_PP_/CLK (SDFHx
                               -0.0270    1.1193   clock uncertainty
                                0.0357    1.1549   clock reconvergence pessimism
                               -0.0264    1.1286   library setup time
                                          1.1286   data required time
  -------------------------------------------------------------------------------------
                                          1.1286   data required time
                                         -1.1054   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0231   slack (MET)

Worst hold path at FF (signoff-8)
---------------------------------

From ``timing/func/FF/hold.rpt``. The path is a scan link from the soft output
register to its spare copy, whose flops sit behind two different clock gates of
one leaf feed, with no hold buffer::

  Startpoint: u_candidate_combiner.u_soft_output_buffer.out_data[30]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_candidate_combiner.u_soft_output_buffer.spare_data[24]$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: min
  
  Fanout       Cap      Slew     Delay      Time   Description
  -------------------------------------------------------------------------------------
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    2.4513    0.0083    0.0021    0.0021 ^ core_clk (in)
       1   14.2345    0.0076    0.0102    0.0123 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
       5   23.5153    0.0177    0.0285    0.0408 ^ clkbuf_1_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
       7   31.9622    0.0197    0.0227    0.0634 ^ clkbuf_2_1__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
       3   23.0557    0.0173    0.0223    0.0857 ^ clkbuf_3_1__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
       4   17.0799    0.0139    0.0203    0.1060 ^ clkbuf_leaf_15_core_clk/Y (BUFx12f_ASAP7_75t_L)
       1    2.2881    0.0089    0.0129    0.1190 ^ u_candidate_combiner.u_soft_output_buffer.u_clock_gate.u_cell/GCLK (I
      10   27.9420    0.0191    0.0124    0.1313 ^ clkbuf_0__024815_/Y (BUFx12f_ASAP7_75t_L)
       3    1.4798    0.0079    0.0254    0.1567 ^ clkbuf_leaf_1__024815_/Y (BUFx2_ASAP7_75t_L)
                      0.0079    0.0000    0.1568 ^ u_candidate_combiner.u_soft_output_buffer.out_data[30]$_DFFE_PP_/CLK 
       2    5.4278    0.0316    0.0336    0.1904 v u_candidate_combiner.u_soft_output_buffer.out_data[30]$_DFFE_PP_/QN (
                      0.0316    0.0003    0.1907 v u_candidate_combiner.u_soft_output_buffer.spare_data[24]$_DFF_P_/SI (
                                          0.1907   data arrival time
  
                                0.0000    0.0000   clock core_clk (rise edge)
                                0.0000    0.0000   clock source latency
       1    2.9232    0.0090    0.0027    0.0027 ^ core_clk (in)
       1   14.7065    0.0075    0.0115    0.0142 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
       5   25.1482    0.0187    0.0325    0.0468 ^ clkbuf_1_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
       7   34.0007    0.0207    0.0260    0.0728 ^ clkbuf_2_1__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
       3   24.0208    0.0179    0.0254    0.0982 ^ clkbuf_3_1__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
       4   19.3233    0.0153    0.0234    0.1216 ^ clkbuf_leaf_15_core_clk/Y (BUFx12f_ASAP7_75t_L)
       1    1.4506    0.0066    0.0120    0.1336 ^ u_candidate_combiner.u_soft_output_buffer.u_spare_clock_gate.u_cell/G
       5   26.3724    0.0212    0.0171    0.1506 ^ clkbuf_0__024782_/Y (BUFx10_ASAP7_75t_L)
       4    4.0658    0.0148    0.0329    0.1835 ^ clkbuf_leaf_1__024782_/Y (BUFx2_ASAP7_75t_L)
                      0.0148    0.0004    0.1839 ^ u_candidate_combiner.u_soft_output_buffer.spare_data[24]$_DFF_P_/CLK 
                                0.0080    0.1919   clock uncertainty
                               -0.0156    0.1763   clock reconvergence pessimism
                                0.0055    0.1818   library hold time
                                          0.1818   data required time
  -------------------------------------------------------------------------------------
                                          0.1818   data required time
                                         -0.1907   data arrival time
  -------------------------------------------------------------------------------------
                                          0.0089   slack (MET)
