run,level,stage,wns_ns,tns_ns,hold_ns,overflow,area_um2,utilization_pct,cells,threads,drc
epoch_engine-20261223-1809,epoch_engine,synth,n/a,n/a,n/a,n/a,5622.0,n/a,37530,4,n/a
line_slice-20261223-1812,line_slice,place,0.013,0.000,0.000,n/a,3523.2,52.0,27804,4,n/a
line_slice-20261223-1814,line_slice,synth,n/a,n/a,n/a,n/a,6029.4,n/a,26827,4,n/a
epoch_engine-20261223-1814,epoch_engine,synth,n/a,n/a,n/a,n/a,5551.0,n/a,36219,4,n/a
epoch_engine-20261223-1820,epoch_engine,place,0.010,0.000,-0.006,n/a,4870.2,54.1,37850,4,n/a
epoch_engine-20261223-1828,epoch_engine,synth,n/a,n/a,n/a,n/a,5599.5,n/a,36523,4,n/a
epoch_engine-20261223-1834,epoch_engine,place,0.054,0.000,-0.004,n/a,4922.4,54.0,38039,4,n/a
line_slice-20261223-1839,line_slice,synth,n/a,n/a,n/a,n/a,6041.3,n/a,27138,4,n/a
line_slice-20261223-1839,line_slice,synth,n/a,n/a,n/a,n/a,6041.3,n/a,27138,4,n/a
line_slice-20261223-1843,line_slice,place,0.017,0.000,0.000,n/a,3550.8,52.1,28239,4,n/a
line_slice-20261223-1849,line_slice,synth,n/a,n/a,n/a,n/a,5997.2,n/a,26633,4,n/a
epoch_engine-20261223-1849,epoch_engine,synth,n/a,n/a,n/a,n/a,5669.0,n/a,37404,4,n/a
line_slice-20261223-1853,line_slice,place,0.006,0.000,0.000,n/a,3513.7,52.2,27852,4,n/a
line_slice-20261223-1859,line_slice,synth,n/a,n/a,n/a,n/a,6002.9,n/a,26993,4,n/a
epoch_engine-20261223-1859,epoch_engine,place,0.005,0.000,-0.004,n/a,4992.8,54.0,38962,4,n/a
line_slice-20261223-1902,line_slice,place,0.003,0.000,0.000,n/a,3516.0,52.1,28150,4,n/a
fence_tracker-20261223-1903,fence_tracker,synth,n/a,n/a,n/a,n/a,31683.5,n/a,6728,4,n/a
line_slice-20261223-1907,line_slice,synth,n/a,n/a,n/a,n/a,5961.3,n/a,26634,4,n/a
line_slice-20261223-1911,line_slice,place,0.061,0.000,0.000,n/a,3467.4,52.1,27617,4,n/a
fence_tracker-20261223-1912,fence_tracker,synth,n/a,n/a,n/a,n/a,31498.9,n/a,6728,4,n/a
fence_tracker-20261223-1926,fence_tracker,place,-0.099,-0.136,-0.000,n/a,1192.9,87.5,10554,4,n/a
fence_tracker-20261223-1938,fence_tracker,place,-0.104,-0.104,0.000,n/a,1191.5,87.5,10543,4,n/a
line_slice-20261223-1940,line_slice,synth,n/a,n/a,n/a,n/a,6167.5,n/a,28042,4,n/a
line_slice-20261223-1945,line_slice,place,0.096,0.000,0.000,n/a,3688.9,52.1,29153,4,n/a
epoch_engine-20261223-1944,epoch_engine,place,0.042,0.000,-0.005,n/a,4991.3,54.0,38947,4,n/a
fence_tracker-20261223-1948,fence_tracker,synth,n/a,n/a,n/a,n/a,32417.7,n/a,7168,4,n/a
fence_tracker-20261223-1950,fence_tracker,place,-0.125,-1.051,-0.000,n/a,1241.2,87.5,11029,4,n/a
line_slice-20261223-1959,line_slice,synth,n/a,n/a,n/a,n/a,6634.1,n/a,31576,4,n/a
line_slice-20261223-2004,line_slice,place,0.043,0.000,-0.000,n/a,4188.1,52.1,32666,4,n/a
fence_tracker-20261223-2017,fence_tracker,synth,n/a,n/a,n/a,n/a,34403.3,n/a,7168,4,n/a
fence_tracker-20261223-2017,fence_tracker,place,-0.090,-0.649,-0.000,n/a,1250.7,87.8,11120,4,n/a
line_slice-20261223-2030,line_slice,synth,n/a,n/a,n/a,n/a,6193.7,n/a,28295,4,n/a
epoch_engine-20261223-2030,epoch_engine,synth,n/a,n/a,n/a,n/a,5669.0,n/a,37404,4,n/a
line_slice-20261223-2030,line_slice,place,0.019,0.000,0.000,n/a,3720.7,52.2,29486,4,n/a
fence_tracker-20261223-2035,fence_tracker,synth,n/a,n/a,n/a,n/a,32548.3,n/a,7192,4,n/a
fence_tracker-20261223-2035,fence_tracker,place,-0.110,-0.697,-0.000,n/a,1256.7,87.6,11175,4,n/a
epoch_engine-20261223-2040,epoch_engine,synth,n/a,n/a,n/a,n/a,5930.2,n/a,39177,4,n/a
epoch_engine-20261223-2040,epoch_engine,place,-0.032,-0.129,-0.012,n/a,5306.4,54.3,41070,4,n/a
fence_tracker-20261223-2050,fence_tracker,synth,n/a,n/a,n/a,n/a,32873.5,n/a,7251,4,n/a
fence_tracker-20261223-2050,fence_tracker,place,-0.224,-0.320,-0.000,n/a,1258.5,87.6,11128,4,n/a
epoch_engine-20261223-2104,epoch_engine,synth,n/a,n/a,n/a,n/a,5961.6,n/a,39536,4,n/a
epoch_engine-20261223-2104,epoch_engine,place,0.017,0.000,-0.012,n/a,5331.7,54.2,41356,4,n/a
fence_tracker-20261223-2112,fence_tracker,synth,n/a,n/a,n/a,n/a,32908.9,n/a,7312,4,n/a
fence_tracker-20261223-2112,fence_tracker,place,-0.195,-0.195,-0.000,n/a,1277.6,87.7,11275,4,n/a
epoch_engine-20261223-2127,epoch_engine,place,-0.021,-0.264,-0.012,n/a,5350.3,54.4,41468,4,n/a
fence_tracker-20261223-2135,fence_tracker,synth,n/a,n/a,n/a,n/a,32927.6,n/a,7312,4,n/a
fence_tracker-20261223-2135,fence_tracker,place,-0.196,-0.196,0.000,n/a,1273.5,87.6,11259,4,n/a
fence_tracker-20261223-2144,fence_tracker,synth,n/a,n/a,n/a,n/a,32905.3,n/a,7151,6,n/a
fence_tracker-20261223-2146,fence_tracker,synth,n/a,n/a,n/a,n/a,32905.3,n/a,7151,2,n/a
fence_tracker-20261223-2144,fence_tracker,place,0.025,0.000,-0.000,n/a,1252.5,87.6,11101,6,n/a
line_slice-20261223-2144,line_slice,place,0.001,0.000,-0.000,n/a,3722.2,52.2,29495,4,n/a
epoch_engine-20261223-2144,epoch_engine,place,0.009,0.000,-0.012,n/a,5346.8,54.4,41417,4,n/a
fence_tracker-20261223-2152,fence_tracker,synth,n/a,n/a,n/a,n/a,32907.9,n/a,7151,8,n/a
line_slice-20261223-2153,line_slice,place,0.001,0.000,-0.000,n/a,3722.2,52.2,29495,8,n/a
epoch_engine-20261223-2156,epoch_engine,place,0.009,0.000,-0.012,n/a,5346.8,54.4,41417,8,n/a
fence_tracker-20261223-2202,fence_tracker,place,0.010,0.000,0.000,n/a,1246.1,87.6,11080,8,n/a
line_slice-20261224-0001,line_slice,synth,n/a,n/a,n/a,n/a,6193.7,n/a,28295,7
epoch_engine-20261224-0001,epoch_engine,synth,n/a,n/a,n/a,n/a,5961.6,n/a,39536,7
line_slice-20261224-0001,line_slice,place,0.001,0.000,-0.000,n/a,3722.2,52.2,29495,7
epoch_engine-20261224-0001,epoch_engine,place,0.009,0.000,-0.012,n/a,5346.8,54.4,41417,7
line_slice-20261224-0016,line_slice,cts,-0.001,-0.001,0.002,n/a,3810.8,52.9,30225,7,n/a
line_slice-20261224-0022,line_slice,place,-0.007,-0.012,0.000,n/a,3787.8,52.7,29756,7,n/a
line_slice-20261224-0022,line_slice,cts,-0.002,-0.002,0.010,n/a,3869.4,53.3,30380,7,n/a
epoch_engine-20261224-0022,epoch_engine,place,-0.134,-19.953,-0.011,n/a,5419.2,55.0,41668,7,n/a
line_slice-20261224-0042,line_slice,synth,n/a,n/a,n/a,n/a,6155.8,n/a,27920,7,n/a
epoch_engine-20261224-0042,epoch_engine,synth,n/a,n/a,n/a,n/a,5917.4,n/a,38923,7,n/a
line_slice-20261224-0042,line_slice,place,-0.022,-0.022,0.000,n/a,3750.8,52.7,29399,7,n/a
epoch_engine-20261224-0042,epoch_engine,place,0.035,0.000,-0.012,n/a,5285.8,54.2,40852,7,n/a
line_slice-20261224-0042,line_slice,cts,0.000,0.000,0.010,n/a,3843.8,53.4,30188,7,n/a
epoch_engine-20261224-0042,epoch_engine,cts,0.023,0.000,0.009,n/a,5415.9,55.3,41910,7,n/a
line_slice-20261224-0108,line_slice,groute,-0.002,-0.002,0.009,0,3852.3,53.5,30320,7,n/a
epoch_engine-20261224-0108,epoch_engine,groute,0.020,0.000,0.010,0,5421.3,55.4,41984,7,n/a
epoch_engine-20261224-0120,epoch_engine,droute,-0.008,-0.039,0.005,n/a,5421.3,55.4,41984,7,0
line_slice-20261224-0227,line_slice,droute,-0.032,-2.104,0.004,n/a,3852.3,53.5,30320,7,4
epoch_engine-20261224-0302,epoch_engine,eco,0.014,0.000,0.005,n/a,5421.3,55.4,41984,7,0
line_slice-20261224-0306,line_slice,eco,0.011,0.000,0.004,n/a,3852.3,53.5,30320,7,4
epoch_engine-20261224-0306,epoch_engine,eco,0.014,0.000,0.005,n/a,5421.3,55.4,41984,7,0
fence_tracker-20261224-0313,fence_tracker,synth,n/a,n/a,n/a,n/a,33503.6,n/a,7151,8,n/a
fence_tracker-20261224-0313,fence_tracker,place,-0.287,-36.053,-0.000,n/a,1279.9,87.6,11194,8,n/a
fence_tracker-20261224-0335,fence_tracker,place,0.065,0.000,-0.000,n/a,1277.7,87.6,11196,8,n/a
fence_tracker-20261224-0353,fence_tracker,cts,-0.562,-92.419,-0.361,n/a,1632.1,88.1,15007,8,n/a
line_slice-20261224-0404,line_slice,cts,0.000,0.000,0.010,n/a,3843.8,53.4,30188,4,n/a
epoch_engine-20261224-0404,epoch_engine,cts,0.023,0.000,0.009,n/a,5415.9,55.3,41910,4,n/a
line_slice-20261224-0413,line_slice,eco,0.010,0.000,0.004,n/a,3852.3,53.5,30320,4,4
epoch_engine-20261224-0413,epoch_engine,eco,0.014,0.000,0.005,n/a,5421.3,55.4,41984,4,0
fence_tracker-20261224-0424,fence_tracker,synth,n/a,n/a,n/a,n/a,33504.0,n/a,7151,4,n/a
fence_tracker-20261224-0424,fence_tracker,place,0.075,0.000,-0.000,n/a,1276.1,87.6,11183,4,n/a
fence_tracker-20261224-0504,fence_tracker,cts,-0.489,-96.635,-0.389,n/a,1604.0,88.1,14641,6,n/a
line_slice-20261224-0712,line_slice,synth,n/a,n/a,n/a,n/a,6155.8,n/a,27920,4,n/a
epoch_engine-20261224-0712,epoch_engine,synth,n/a,n/a,n/a,n/a,5917.4,n/a,38923,4,n/a
line_slice-20261224-0720,line_slice,place,-0.018,-0.018,0.000,n/a,3708.8,52.4,29389,4,n/a
epoch_engine-20261224-0720,epoch_engine,place,0.035,0.000,-0.012,n/a,5285.8,54.2,40852,4,n/a
line_slice-20261224-0815,line_slice,cts,-0.041,-0.041,0.010,n/a,3798.2,53.1,30111,4,n/a
epoch_engine-20261224-0815,epoch_engine,cts,0.023,0.000,0.009,n/a,5420.0,55.4,41933,4,n/a
line_slice-20261224-0847,line_slice,groute,-0.029,-0.029,0.006,0,3808.7,53.2,30221,4,n/a
epoch_engine-20261224-0847,epoch_engine,groute,0.008,0.000,0.010,0,5425.5,55.4,42005,4,n/a
fence_tracker-20261224-0733,fence_tracker,synth,n/a,n/a,n/a,n/a,33510.3,n/a,7195,4,n/a
fence_tracker-20261224-0733,fence_tracker,place,0.014,0.000,-0.000,n/a,1330.8,86.8,12853,4,n/a
fence_tracker-20261224-0744,fence_tracker,place,0.014,0.000,-0.000,n/a,1329.5,86.8,12849,4,n/a
fence_tracker-20261224-0749,fence_tracker,cts,0.002,0.000,0.010,n/a,1556.8,87.1,15065,6,n/a
fence_tracker-20261224-0756,fence_tracker,cts,0.000,0.000,0.010,n/a,1513.3,87.1,14439,4,n/a
fence_tracker-20261224-0829,fence_tracker,cts,0.003,0.000,0.010,n/a,1511.6,87.1,14312,6,n/a
fence_tracker-20261224-0829,fence_tracker,groute,0.009,0.000,0.009,0,1530.0,87.1,14478,6,n/a
fence_tracker-20261224-0845,fence_tracker,droute,0.007,0.000,0.003,n/a,1530.0,87.1,14478,7,1
fence_tracker-20261224-0845,fence_tracker,eco,0.011,0.000,0.003,n/a,1530.0,87.1,14478,7,1
line_slice-20261224-1016,line_slice,synth,n/a,n/a,n/a,n/a,6121.5,n/a,27875,5,n/a
line_slice-20261224-1016,line_slice,place,0.004,0.000,0.000,n/a,3705.7,52.6,29324,5,n/a
line_slice-20261224-1016,line_slice,cts,0.002,0.000,0.010,n/a,3791.4,53.3,29994,5,n/a
line_slice-20261224-1016,line_slice,groute,-0.018,-0.028,-0.001,0,3808.0,53.4,30213,5,n/a
epoch_engine-20261224-1004,epoch_engine,droute,-0.002,-0.007,0.006,n/a,5425.5,55.4,42005,5,0
epoch_engine-20261224-1004,epoch_engine,eco,0.011,0.000,0.006,n/a,5425.5,55.4,42005,5,0
line_slice-20261224-1016,line_slice,droute,-0.012,-0.194,0.001,n/a,3808.0,53.4,30213,5,0
line_slice-20261224-1016,line_slice,eco,0.011,0.000,0.001,n/a,3808.0,53.4,30213,5,0
fence_tracker-20261224-1442,fence_tracker,synth,n/a,n/a,n/a,n/a,33335.7,n/a,7195,6,n/a
fence_tracker-20261224-1453,fence_tracker,place,0.027,0.000,-0.002,n/a,1330.7,86.8,12857,6,n/a
fence_tracker-20261224-1453,fence_tracker,cts,0.002,0.000,0.010,n/a,1540.5,87.1,14589,6,n/a
fence_tracker-20261224-1453,fence_tracker,groute,0.000,0.000,0.010,0,1566.5,87.1,14846,6,n/a
fence_tracker-20261224-1543,fence_tracker,place,0.027,0.000,-0.002,n/a,1330.7,86.8,12857,8,n/a
fence_tracker-20261224-1543,fence_tracker,cts,0.002,0.000,0.010,n/a,1540.5,87.1,14589,8,n/a
fence_tracker-20261224-1543,fence_tracker,groute,0.000,0.000,0.010,0,1566.5,87.1,14846,8,n/a
fence_tracker-20261224-1543,fence_tracker,droute,-0.016,-0.045,-0.002,n/a,1566.5,87.1,14846,8,0
fence_tracker-20261224-1543,fence_tracker,eco,0.010,0.000,-0.002,n/a,1566.5,87.1,14846,8,0
fence_tracker-20261224-1723,fence_tracker,eco,0.010,0.000,0.001,n/a,1566.5,87.1,14846,8,0
fence_tracker-20261224-1856,fence_tracker,synth,n/a,n/a,n/a,n/a,985.4,n/a,7195,4,n/a
epoch_engine-20261224-2045,epoch_engine,cts,0.023,0.000,0.009,n/a,5420.0,55.4,41933,4,n/a
fence_tracker-20261224-2101,fence_tracker,synth,n/a,n/a,n/a,n/a,33335.7,n/a,7195,8,n/a
fence_tracker-20261224-2101,fence_tracker,place,-0.009,-0.046,-0.001,n/a,1415.7,86.9,13336,8,n/a
fence_tracker-20261224-2101,fence_tracker,cts,0.013,0.000,0.010,n/a,1611.6,87.2,14764,8,n/a
fence_tracker-20261224-2101,fence_tracker,groute,0.016,0.000,0.010,0,1632.5,87.2,14923,8,n/a
fence_tracker-20261224-2101,fence_tracker,droute,0.012,0.000,0.004,n/a,1632.5,87.2,14923,8,0
fence_tracker-20261224-2101,fence_tracker,eco,0.012,0.000,0.006,n/a,1632.5,87.2,14923,8,0
fence_tracker-20261224-2206,fence_tracker,eco,0.012,0.000,0.006,n/a,1632.5,87.2,14923,8,0
fence_tracker_rev2-20261224-2219,fence_tracker_rev2,synth,n/a,n/a,n/a,n/a,33335.7,n/a,7195,8,n/a
fence_tracker_rev2-20261224-2219,fence_tracker_rev2,place,-0.009,-0.046,-0.001,n/a,1415.7,86.9,13336,8,n/a
fence_tracker_rev2-20261224-2219,fence_tracker_rev2,cts,0.013,0.000,0.010,n/a,1611.6,87.2,14764,8,n/a
fence_tracker_rev2-20261224-2219,fence_tracker_rev2,groute,0.016,0.000,0.010,0,1632.5,87.2,14923,8,n/a
fence_tracker_rev2-20261224-2219,fence_tracker_rev2,droute,0.014,0.000,0.003,n/a,1632.5,87.2,14923,8,0
fence_tracker_rev2-20261224-2219,fence_tracker_rev2,eco,0.014,0.000,0.003,n/a,1632.5,87.2,14923,8,0
fence_tracker-20261225-0242,fence_tracker,cts,0.033,0.000,0.010,n/a,1609.0,87.2,14797,7,n/a
fence_tracker_rev2-20261225-0243,fence_tracker_rev2,cts,0.033,0.000,0.010,n/a,1609.0,87.2,14797,7,n/a
fence_tracker-20261225-0242,fence_tracker,groute,0.018,0.000,0.010,0,1626.2,87.2,14915,7,n/a
fence_tracker_rev2-20261225-0243,fence_tracker_rev2,groute,0.018,0.000,0.010,0,1626.2,87.2,14915,7,n/a
fence_tracker-20261225-0308,fence_tracker,cts,0.016,0.000,0.010,n/a,1649.5,87.2,15384,7,n/a
fence_tracker_rev2-20261225-0308,fence_tracker_rev2,cts,0.016,0.000,0.010,n/a,1649.5,87.2,15384,7,n/a
fence_tracker-20261225-0308,fence_tracker,groute,0.017,0.000,0.008,0,1690.4,87.3,15804,7,n/a
fence_tracker_rev2-20261225-0322,fence_tracker_rev2,cts,0.016,0.000,0.010,n/a,1608.7,87.2,14797,7,n/a
fence_tracker_rev2-20261225-0322,fence_tracker_rev2,groute,0.020,0.000,0.010,0,1632.3,87.2,14990,7,n/a
fence_tracker-20261225-0334,fence_tracker,cts,0.016,0.000,0.010,n/a,1608.7,87.2,14797,7,n/a
fence_tracker-20261225-0334,fence_tracker,groute,0.020,0.000,0.010,0,1632.3,87.2,14990,7,n/a
fence_tracker_rev2-20261225-0322,fence_tracker_rev2,droute,-0.001,-0.002,-0.001,n/a,1632.3,87.2,14990,7,0
fence_tracker_rev2-20261225-0322,fence_tracker_rev2,eco,0.011,0.000,-0.001,n/a,1632.3,87.2,14990,7,0
fence_tracker-20261225-0334,fence_tracker,droute,-0.000,-0.000,-0.001,n/a,1632.3,87.2,14990,7,0
fence_tracker-20261225-0334,fence_tracker,eco,0.011,0.000,0.005,n/a,1632.3,87.2,14990,7,0
fence_tracker_rev2-20261225-0430,fence_tracker_rev2,eco,0.011,0.000,0.004,n/a,1632.3,87.2,14990,7,0
line_slice-20261225-0433,line_slice,cts,0.002,0.000,0.010,n/a,3791.4,53.3,29994,4,n/a
line_slice-20261225-0436,line_slice,groute,-0.018,-0.028,-0.001,0,3808.0,53.4,30213,4,n/a
epoch_engine-20261225-0445,epoch_engine,cts,0.023,0.000,0.009,n/a,5420.0,55.4,41933,4,n/a
epoch_engine-20261225-0448,epoch_engine,groute,0.008,0.000,0.010,0,5425.5,55.4,42005,4,n/a
fence_tracker-20261225-0457,fence_tracker,cts,0.026,0.000,0.010,n/a,1610.5,87.2,14805,7,n/a
fence_tracker_rev2-20261225-0458,fence_tracker_rev2,cts,0.026,0.000,0.010,n/a,1610.5,87.2,14805,7,n/a
fence_tracker-20261225-0457,fence_tracker,groute,0.035,0.000,0.010,0,1629.4,87.2,14959,7,n/a
fence_tracker_rev2-20261225-0458,fence_tracker_rev2,groute,0.035,0.000,0.010,0,1629.4,87.2,14959,7,n/a
fence_tracker-20261225-0457,fence_tracker,droute,-0.010,-0.019,-0.009,n/a,1629.4,87.2,14959,7,0
fence_tracker_rev2-20261225-0458,fence_tracker_rev2,droute,-0.007,-0.014,-0.009,n/a,1629.4,87.2,14959,7,0
fence_tracker-20261225-0457,fence_tracker,eco,0.017,0.000,-0.001,n/a,1629.4,87.2,14959,7,0
fence_tracker_rev2-20261225-0458,fence_tracker_rev2,eco,0.019,0.000,-0.002,n/a,1629.4,87.2,14959,7,0
fence_tracker-20261225-0722,fence_tracker,cts,0.008,0.000,-0.037,n/a,1758.7,87.4,16733,7,n/a
fence_tracker_rev2-20261225-0723,fence_tracker_rev2,cts,0.008,0.000,-0.037,n/a,1758.7,87.4,16733,7,n/a
fence_tracker-20261225-0722,fence_tracker,groute,0.020,0.000,0.030,0,1831.9,87.5,17582,7,n/a
fence_tracker_rev2-20261225-0723,fence_tracker_rev2,groute,0.020,0.000,0.030,0,1831.9,87.5,17582,7,n/a
fence_tracker_rev2-20261225-0908,fence_tracker_rev2,synth,n/a,n/a,n/a,n/a,33338.7,n/a,7149,7,n/a
fence_tracker-20261225-0908,fence_tracker,synth,n/a,n/a,n/a,n/a,33338.7,n/a,7149,7,n/a
fence_tracker-20261225-0908,fence_tracker,place,-0.001,-0.001,-0.030,n/a,1417.5,86.9,13331,7,n/a
fence_tracker_rev2-20261225-0908,fence_tracker_rev2,place,-0.001,-0.001,-0.030,n/a,1417.5,86.9,13331,7,n/a
fence_tracker_rev2-20261225-0948,fence_tracker_rev2,synth,n/a,n/a,n/a,n/a,33360.4,n/a,7353,7,n/a
fence_tracker-20261225-0948,fence_tracker,synth,n/a,n/a,n/a,n/a,33360.4,n/a,7353,7,n/a
fence_tracker-20261225-0952,fence_tracker,synth,n/a,n/a,n/a,n/a,1010.1,n/a,7353,7,n/a
fence_tracker_rev2-20261225-0948,fence_tracker_rev2,place,0.020,0.000,-0.030,n/a,1459.2,87.0,13636,7,n/a
fence_tracker-20261225-0948,fence_tracker,place,0.020,0.000,-0.030,n/a,1459.2,87.0,13636,7,n/a
fence_tracker-20261225-0948,fence_tracker,cts,-0.001,-0.002,0.010,n/a,1729.1,87.3,16194,7,n/a
fence_tracker_rev2-20261225-0948,fence_tracker_rev2,cts,-0.001,-0.002,0.010,n/a,1729.1,87.3,16194,7,n/a
fence_tracker_rev2-20261225-0948,fence_tracker_rev2,groute,0.012,0.000,0.010,0,1752.3,87.4,16424,7,n/a
fence_tracker-20261225-0948,fence_tracker,groute,0.012,0.000,0.010,0,1752.3,87.4,16424,7,n/a
fence_tracker-20261225-0948,fence_tracker,droute,0.017,0.000,-0.014,n/a,1752.3,87.4,16424,7,0
fence_tracker-20261225-1150,fence_tracker,eco,0.020,0.000,0.010,n/a,1754.1,87.4,16449,7,0
fence_tracker-20261225-1200,fence_tracker,droute,0.017,0.000,-0.014,n/a,1752.3,87.4,16424,7,0
fence_tracker-20261225-1200,fence_tracker,eco,0.018,0.000,0.010,n/a,1754.8,87.4,16455,7,0
fence_tracker-20261225-1618,fence_tracker,place,0.003,0.000,-0.030,n/a,1452.5,87.0,13609,7,n/a
fence_tracker_rev2-20261225-1619,fence_tracker_rev2,place,0.003,0.000,-0.030,n/a,1452.5,87.0,13609,7,n/a
fence_tracker-20261225-1618,fence_tracker,cts,0.013,0.000,0.010,n/a,1724.9,87.3,16176,7,n/a
fence_tracker_rev2-20261225-1619,fence_tracker_rev2,cts,0.013,0.000,0.010,n/a,1724.9,87.3,16176,7,n/a
fence_tracker-20261225-1618,fence_tracker,groute,0.007,0.000,0.010,0,1762.6,87.4,16587,7,n/a
fence_tracker_rev2-20261225-1619,fence_tracker_rev2,groute,0.007,0.000,0.010,0,1762.6,87.4,16587,7,n/a
fence_tracker_rev2-20261225-1619,fence_tracker_rev2,droute,-0.031,-0.288,0.006,n/a,1762.6,87.4,16587,7,0
fence_tracker_rev2-20261225-1619,fence_tracker_rev2,eco,0.015,0.000,0.010,n/a,1764.7,87.4,16610,7,0
fence_tracker-20261225-1618,fence_tracker,droute,-0.030,-0.287,0.006,n/a,1762.6,87.4,16587,7,0
fence_tracker-20261225-1618,fence_tracker,eco,0.013,0.000,0.010,n/a,1764.8,87.4,16611,7,0
fence_tracker_rev2-20261225-1932,fence_tracker_rev2,droute,-0.031,-0.288,0.006,n/a,1762.6,87.4,16587,7,0
fence_tracker_rev2-20261225-1932,fence_tracker_rev2,eco,0.015,0.000,0.010,n/a,1764.7,87.4,16610,7,0
fence_tracker-20261225-1931,fence_tracker,droute,-0.030,-0.287,0.006,n/a,1762.6,87.4,16587,7,0
fence_tracker-20261225-1931,fence_tracker,eco,0.013,0.000,0.010,n/a,1764.8,87.4,16611,7,0
line_slice-20261225-2252,line_slice,synth,n/a,n/a,n/a,n/a,6121.5,n/a,27875,4,n/a
epoch_engine-20261225-2252,epoch_engine,synth,n/a,n/a,n/a,n/a,5917.4,n/a,38923,4,n/a
line_slice-20261225-2252,line_slice,place,0.004,0.000,0.000,n/a,3705.7,52.6,29324,4,n/a
line_slice-20261225-2252,line_slice,cts,0.002,0.000,0.010,n/a,3791.4,53.3,29994,4,n/a
epoch_engine-20261225-2252,epoch_engine,place,0.035,0.000,-0.012,n/a,5285.8,54.2,40852,4,n/a
epoch_engine-20261225-2252,epoch_engine,cts,0.023,0.000,0.009,n/a,5420.0,55.4,41933,4,n/a
line_slice-20261225-2252,line_slice,groute,-0.018,-0.028,-0.001,0,3808.0,53.4,30213,4,n/a
epoch_engine-20261225-2252,epoch_engine,groute,0.008,0.000,0.010,0,5425.5,55.4,42005,4,n/a
line_slice-20261225-2252,line_slice,droute,-0.014,-0.274,0.003,n/a,3808.0,53.4,30213,4,0
line_slice-20261225-2252,line_slice,eco,0.013,0.000,0.003,n/a,3808.0,53.4,30213,4,0
epoch_engine-20261225-2252,epoch_engine,droute,-0.002,-0.007,0.005,n/a,5425.5,55.4,42005,4,0
epoch_engine-20261225-2252,epoch_engine,eco,0.011,0.000,0.006,n/a,5425.5,55.4,42005,4,0
fence_tracker-20261226-0034,fence_tracker,synth,n/a,n/a,n/a,n/a,33360.4,n/a,7353,7,n/a
fence_tracker_rev2-20261226-0034,fence_tracker_rev2,synth,n/a,n/a,n/a,n/a,33360.4,n/a,7353,7,n/a
fence_tracker-20261226-0034,fence_tracker,place,0.003,0.000,-0.030,n/a,1452.5,87.0,13609,7,n/a
fence_tracker_rev2-20261226-0034,fence_tracker_rev2,place,0.003,0.000,-0.030,n/a,1452.5,87.0,13609,7,n/a
fence_tracker-20261226-0034,fence_tracker,cts,0.013,0.000,0.010,n/a,1724.9,87.3,16176,7,n/a
fence_tracker_rev2-20261226-0034,fence_tracker_rev2,cts,0.013,0.000,0.010,n/a,1724.9,87.3,16176,7,n/a
fence_tracker-20261226-0034,fence_tracker,groute,0.007,0.000,0.010,0,1762.6,87.4,16587,7,n/a
fence_tracker_rev2-20261226-0034,fence_tracker_rev2,groute,0.007,0.000,0.010,0,1762.6,87.4,16587,7,n/a
fence_tracker_rev2-20261226-0034,fence_tracker_rev2,droute,-0.031,-0.288,0.006,n/a,1762.6,87.4,16587,7,0
fence_tracker_rev2-20261226-0034,fence_tracker_rev2,eco,0.015,0.000,0.010,n/a,1764.7,87.4,16610,7,0
fence_tracker-20261226-0034,fence_tracker,droute,-0.030,-0.287,0.006,n/a,1762.6,87.4,16587,7,0
fence_tracker-20261226-0034,fence_tracker,eco,0.013,0.000,0.010,n/a,1764.8,87.4,16611,7,0
line_slice-20261226-0504,line_slice,synth,n/a,n/a,n/a,n/a,6121.5,n/a,27875,4,n/a
epoch_engine-20261226-0504,epoch_engine,synth,n/a,n/a,n/a,n/a,5917.4,n/a,38923,4,n/a
line_slice-20261226-0504,line_slice,place,0.004,0.000,0.000,n/a,3705.7,52.6,29324,4,n/a
line_slice-20261226-0504,line_slice,cts,0.002,0.000,0.010,n/a,3791.4,53.3,29994,4,n/a
epoch_engine-20261226-0504,epoch_engine,place,0.035,0.000,-0.012,n/a,5285.8,54.2,40852,4,n/a
epoch_engine-20261226-0504,epoch_engine,cts,0.023,0.000,0.009,n/a,5420.0,55.4,41933,4,n/a
line_slice-20261226-0504,line_slice,groute,-0.018,-0.028,-0.001,0,3808.0,53.4,30213,4,n/a
epoch_engine-20261226-0504,epoch_engine,groute,0.008,0.000,0.010,0,5425.5,55.4,42005,4,n/a
line_slice-20261226-0504,line_slice,droute,-0.014,-0.274,0.003,n/a,3808.0,53.4,30213,4,0
line_slice-20261226-0504,line_slice,eco,0.013,0.000,0.003,n/a,3808.0,53.4,30213,4,0
epoch_engine-20261226-0504,epoch_engine,droute,-0.002,-0.007,0.005,n/a,5425.5,55.4,42005,4,0
epoch_engine-20261226-0504,epoch_engine,eco,0.011,0.000,0.006,n/a,5425.5,55.4,42005,4,0
fence_tracker-20261226-0639,fence_tracker,synth,n/a,n/a,n/a,n/a,33360.4,n/a,7353,7,n/a
fence_tracker_rev2-20261226-0639,fence_tracker_rev2,synth,n/a,n/a,n/a,n/a,33360.4,n/a,7353,7,n/a
fence_tracker_rev2-20261226-0639,fence_tracker_rev2,place,0.003,0.000,-0.030,n/a,1452.5,87.0,13609,7,n/a
fence_tracker-20261226-0639,fence_tracker,place,0.003,0.000,-0.030,n/a,1452.5,87.0,13609,7,n/a
fence_tracker-20261226-0639,fence_tracker,cts,0.013,0.000,0.010,n/a,1724.9,87.3,16176,7,n/a
fence_tracker_rev2-20261226-0639,fence_tracker_rev2,cts,0.013,0.000,0.010,n/a,1724.9,87.3,16176,7,n/a
fence_tracker-20261226-0639,fence_tracker,groute,0.007,0.000,0.010,0,1762.6,87.4,16587,7,n/a
fence_tracker_rev2-20261226-0639,fence_tracker_rev2,groute,0.007,0.000,0.010,0,1762.6,87.4,16587,7,n/a
fence_tracker_rev2-20261226-0639,fence_tracker_rev2,droute,-0.031,-0.288,0.006,n/a,1762.6,87.4,16587,7,0
fence_tracker_rev2-20261226-0639,fence_tracker_rev2,eco,0.015,0.000,0.010,n/a,1764.7,87.4,16610,7,0
fence_tracker-20261226-0639,fence_tracker,droute,-0.030,-0.287,0.006,n/a,1762.6,87.4,16587,7,0
fence_tracker-20261226-0639,fence_tracker,eco,0.013,0.000,0.010,n/a,1764.8,87.4,16611,7,0
line_slice-20261226-1141,line_slice,synth,n/a,n/a,n/a,n/a,6121.5,n/a,27875,4,n/a
epoch_engine-20261226-1141,epoch_engine,synth,n/a,n/a,n/a,n/a,5917.4,n/a,38923,4,n/a
line_slice-20261226-1141,line_slice,place,0.004,0.000,0.000,n/a,3705.7,52.6,29324,4,n/a
line_slice-20261226-1141,line_slice,cts,0.002,0.000,0.010,n/a,3791.4,53.3,29994,4,n/a
epoch_engine-20261226-1141,epoch_engine,place,0.035,0.000,-0.012,n/a,5285.8,54.2,40852,4,n/a
epoch_engine-20261226-1141,epoch_engine,cts,0.023,0.000,0.009,n/a,5420.0,55.4,41933,4,n/a
line_slice-20261226-1141,line_slice,groute,-0.018,-0.028,-0.001,0,3808.0,53.4,30213,4,n/a
epoch_engine-20261226-1141,epoch_engine,groute,0.008,0.000,0.010,0,5425.5,55.4,42005,4,n/a
line_slice-20261226-1141,line_slice,droute,-0.014,-0.274,0.003,n/a,3808.0,53.4,30213,4,0
line_slice-20261226-1141,line_slice,eco,0.013,0.000,0.003,n/a,3808.0,53.4,30213,4,0
epoch_engine-20261226-1141,epoch_engine,droute,-0.002,-0.007,0.005,n/a,5425.5,55.4,42005,4,0
epoch_engine-20261226-1141,epoch_engine,eco,0.011,0.000,0.006,n/a,5425.5,55.4,42005,4,0
fence_tracker-20261226-1340,fence_tracker,synth,n/a,n/a,n/a,n/a,33360.4,n/a,7353,7,n/a
fence_tracker_rev2-20261226-1340,fence_tracker_rev2,synth,n/a,n/a,n/a,n/a,33360.4,n/a,7353,7,n/a
fence_tracker-20261226-1340,fence_tracker,place,0.003,0.000,-0.030,n/a,1452.5,87.0,13609,7,n/a
fence_tracker_rev2-20261226-1340,fence_tracker_rev2,place,0.003,0.000,-0.030,n/a,1452.5,87.0,13609,7,n/a
fence_tracker-20261226-1340,fence_tracker,cts,0.013,0.000,0.010,n/a,1724.9,87.3,16176,7,n/a
fence_tracker_rev2-20261226-1340,fence_tracker_rev2,cts,0.013,0.000,0.010,n/a,1724.9,87.3,16176,7,n/a
fence_tracker-20261226-1340,fence_tracker,groute,0.007,0.000,0.010,0,1762.6,87.4,16587,7,n/a
fence_tracker_rev2-20261226-1340,fence_tracker_rev2,groute,0.007,0.000,0.010,0,1762.6,87.4,16587,7,n/a
fence_tracker_rev2-20261226-1340,fence_tracker_rev2,droute,-0.031,-0.288,0.006,n/a,1762.6,87.4,16587,7,0
fence_tracker_rev2-20261226-1340,fence_tracker_rev2,eco,0.015,0.000,0.010,n/a,1764.7,87.4,16610,7,0
fence_tracker-20261226-1340,fence_tracker,droute,-0.030,-0.287,0.006,n/a,1762.6,87.4,16587,7,0
fence_tracker-20261226-1340,fence_tracker,eco,0.013,0.000,0.010,n/a,1764.8,87.4,16611,7,0
fence_tracker_rev2-20261226-1922,fence_tracker_rev2,droute,-0.031,-0.288,0.006,n/a,1762.6,87.4,16587,7,0
fence_tracker-20261226-1922,fence_tracker,droute,-0.030,-0.287,0.006,n/a,1762.6,87.4,16587,7,0
epoch_engine-20261227-1035,epoch_engine,synth,n/a,n/a,n/a,n/a,5917.4,n/a,38923,4,n/a
line_slice-20261227-1038,line_slice,synth,n/a,n/a,n/a,n/a,6203.5,n/a,28455,4,n/a
epoch_engine-20261227-1035,epoch_engine,place,0.035,0.000,-0.012,n/a,5285.8,54.2,40852,4,n/a
epoch_engine-20261227-1035,epoch_engine,cts,0.023,0.000,0.009,n/a,5420.0,55.4,41933,4,n/a
line_slice-20261227-1038,line_slice,place,0.017,0.000,0.000,n/a,3810.1,52.7,30077,4,n/a
line_slice-20261227-1038,line_slice,cts,0.002,0.000,0.010,n/a,3900.5,53.5,30819,4,n/a
epoch_engine-20261227-1035,epoch_engine,groute,0.008,0.000,0.010,0,5425.5,55.4,42005,4,n/a
line_slice-20261227-1038,line_slice,groute,0.002,0.000,0.009,0,3913.2,53.6,30981,4,n/a
line_slice-20261227-1038,line_slice,droute,0.001,0.000,0.006,n/a,3913.2,53.6,30981,4,0
line_slice-20261227-1038,line_slice,eco,0.013,0.000,0.006,n/a,3913.2,53.6,30981,4,0
epoch_engine-20261227-1035,epoch_engine,droute,-0.002,-0.007,0.005,n/a,5425.5,55.4,42005,4,0
epoch_engine-20261227-1035,epoch_engine,eco,0.011,0.000,0.006,n/a,5425.5,55.4,42005,4,0
fence_tracker-20261227-1159,fence_tracker,synth,n/a,n/a,n/a,n/a,33893.5,n/a,8418,7,n/a
fence_tracker-20261227-1159,fence_tracker,place,0.001,0.000,-0.030,n/a,1585.8,87.2,14759,7,n/a
fence_tracker_rev2-20261227-1210,fence_tracker_rev2,synth,n/a,n/a,n/a,n/a,33900.8,n/a,8410,7,n/a
fence_tracker-20261227-1210,fence_tracker,synth,n/a,n/a,n/a,n/a,33900.8,n/a,8410,7,n/a
line_slice-20261227-1211,line_slice,place,0.007,0.000,0.000,n/a,3812.4,53.5,30077,4,n/a
line_slice-20261227-1211,line_slice,cts,0.004,0.000,0.010,n/a,3905.9,54.2,30837,4,n/a
line_slice-20261227-1211,line_slice,groute,0.002,0.000,0.000,0,3914.8,54.3,30944,4,n/a
line_slice-20261227-1211,line_slice,droute,-0.002,-0.002,0.002,n/a,3914.8,54.3,30944,4,0
line_slice-20261227-1211,line_slice,eco,0.010,0.000,0.002,n/a,3914.8,54.3,30944,4,0
fence_tracker-20261227-1309,fence_tracker,synth,n/a,n/a,n/a,n/a,33902.3,n/a,8527,7,n/a
fence_tracker_rev2-20261227-1309,fence_tracker_rev2,synth,n/a,n/a,n/a,n/a,33902.3,n/a,8527,7,n/a
fence_tracker_rev2-20261227-1309,fence_tracker_rev2,place,-0.038,-0.072,-0.030,n/a,1601.9,87.2,14913,7,n/a
fence_tracker-20261227-1309,fence_tracker,place,-0.038,-0.072,-0.030,n/a,1601.9,87.2,14913,7,n/a
fence_tracker_rev2-20261227-1318,fence_tracker_rev2,synth,n/a,n/a,n/a,n/a,33885.4,n/a,8192,7,n/a
fence_tracker-20261227-1318,fence_tracker,synth,n/a,n/a,n/a,n/a,33885.4,n/a,8192,7,n/a
fence_tracker_rev2-20261227-1318,fence_tracker_rev2,place,-0.044,-0.319,-0.030,n/a,1596.0,87.2,14695,7,n/a
fence_tracker-20261227-1318,fence_tracker,place,-0.044,-0.319,-0.030,n/a,1596.0,87.2,14695,7,n/a
fence_tracker_rev2-20261227-1330,fence_tracker_rev2,synth,n/a,n/a,n/a,n/a,33927.3,n/a,8329,7,n/a
fence_tracker-20261227-1330,fence_tracker,synth,n/a,n/a,n/a,n/a,33927.3,n/a,8329,7,n/a
fence_tracker_rev2-20261227-1330,fence_tracker_rev2,place,0.000,0.000,-0.030,n/a,1612.4,87.2,14606,7,n/a
fence_tracker-20261227-1330,fence_tracker,place,0.000,0.000,-0.030,n/a,1612.4,87.2,14606,7,n/a
fence_tracker_rev2-20261227-1330,fence_tracker_rev2,cts,-0.049,-0.236,0.010,n/a,1881.4,87.5,16998,7,n/a
fence_tracker-20261227-1330,fence_tracker,cts,-0.049,-0.236,0.010,n/a,1881.4,87.5,16998,7,n/a
fence_tracker_rev2-20261227-1330,fence_tracker_rev2,groute,-0.036,-0.281,0.010,0,1912.7,87.6,17305,7,n/a
fence_tracker-20261227-1330,fence_tracker,groute,-0.036,-0.281,0.010,0,1912.7,87.6,17305,7,n/a
fence_tracker-20261227-1349,fence_tracker,synth,n/a,n/a,n/a,n/a,33923.9,n/a,8503,7,n/a
fence_tracker_rev2-20261227-1349,fence_tracker_rev2,synth,n/a,n/a,n/a,n/a,33923.9,n/a,8503,7,n/a
fence_tracker_rev2-20261227-1349,fence_tracker_rev2,place,-0.014,-0.014,-0.030,n/a,1605.1,87.2,14820,7,n/a
fence_tracker-20261227-1349,fence_tracker,place,-0.014,-0.014,-0.030,n/a,1605.1,87.2,14820,7,n/a
fence_tracker_rev2-20261227-1349,fence_tracker_rev2,cts,-0.051,-0.102,0.009,n/a,1874.0,87.5,17405,7,n/a
fence_tracker-20261227-1349,fence_tracker,cts,-0.051,-0.102,0.009,n/a,1874.0,87.5,17405,7,n/a
fence_tracker-20261227-1405,fence_tracker,synth,n/a,n/a,n/a,n/a,33927.0,n/a,8567,7,n/a
fence_tracker_rev2-20261227-1405,fence_tracker_rev2,synth,n/a,n/a,n/a,n/a,33927.0,n/a,8567,7,n/a
fence_tracker_rev2-20261227-1405,fence_tracker_rev2,place,0.021,0.000,-0.030,n/a,1595.2,87.2,14792,7,n/a
fence_tracker-20261227-1405,fence_tracker,place,0.021,0.000,-0.030,n/a,1595.2,87.2,14792,7,n/a
fence_tracker-20261227-1405,fence_tracker,cts,0.002,0.000,0.010,n/a,1866.7,87.5,17453,7,n/a
fence_tracker_rev2-20261227-1405,fence_tracker_rev2,cts,0.002,0.000,0.010,n/a,1866.7,87.5,17453,7,n/a
fence_tracker_rev2-20261227-1405,fence_tracker_rev2,groute,-0.036,-0.177,0.010,0,1948.4,87.6,18181,7,n/a
fence_tracker-20261227-1405,fence_tracker,groute,-0.034,-0.113,0.009,0,1947.0,87.6,18179,7,n/a
fence_tracker_rev2-20261227-1427,fence_tracker_rev2,synth,n/a,n/a,n/a,n/a,33899.8,n/a,8363,7,n/a
fence_tracker-20261227-1427,fence_tracker,synth,n/a,n/a,n/a,n/a,33899.8,n/a,8363,7,n/a
fence_tracker_rev2-20261227-1427,fence_tracker_rev2,place,0.048,0.000,-0.030,n/a,1563.1,87.1,14545,7,n/a
fence_tracker-20261227-1427,fence_tracker,place,0.048,0.000,-0.030,n/a,1563.1,87.1,14545,7,n/a
fence_tracker_rev2-20261227-1427,fence_tracker_rev2,cts,0.015,0.000,0.010,n/a,1873.3,87.5,17661,7,n/a
fence_tracker-20261227-1427,fence_tracker,cts,0.015,0.000,0.010,n/a,1873.3,87.5,17661,7,n/a
fence_tracker_rev2-20261227-1427,fence_tracker_rev2,groute,0.000,0.000,0.010,0,1900.0,87.6,17941,7,n/a
fence_tracker-20261227-1427,fence_tracker,groute,0.000,0.000,0.010,0,1900.0,87.6,17941,7,n/a
fence_tracker_rev2-20261227-1427,fence_tracker_rev2,droute,-0.032,-0.281,-0.011,n/a,1900.0,87.6,17941,7,0
fence_tracker_rev2-20261227-1427,fence_tracker_rev2,eco,0.011,0.000,0.010,n/a,1904.4,87.6,17999,7,0
fence_tracker_rev2-20261227-1734,fence_tracker_rev2,place,0.048,0.000,-0.030,n/a,1563.7,87.1,14548,7,n/a
fence_tracker-20261227-1734,fence_tracker,place,0.048,0.000,-0.030,n/a,1563.7,87.1,14548,7,n/a
fence_tracker-20261227-1734,fence_tracker,cts,0.015,0.000,0.010,n/a,1874.1,87.5,17663,7,n/a
fence_tracker_rev2-20261227-1734,fence_tracker_rev2,cts,0.015,0.000,0.010,n/a,1874.1,87.5,17663,7,n/a
fence_tracker-20261227-1734,fence_tracker,groute,0.014,0.000,0.009,0,1899.3,87.6,17925,7,n/a
fence_tracker_rev2-20261227-1734,fence_tracker_rev2,groute,0.014,0.000,0.009,0,1899.3,87.6,17925,7,n/a
fence_tracker-20261227-1855,fence_tracker,droute,-0.010,-0.049,0.004,n/a,1903.9,87.6,17985,7,0
fence_tracker_rev2-20261227-1855,fence_tracker_rev2,droute,-0.006,-0.021,0.004,n/a,1903.9,87.6,17985,7,0
line_slice-20261227-1939,line_slice,eco,0.010,0.000,0.002,n/a,3914.8,54.3,30944,4,0
epoch_engine-20261227-1939,epoch_engine,eco,0.011,0.000,0.006,n/a,5425.5,55.4,42005,4,0
fence_tracker_rev2-20261227-1941,fence_tracker_rev2,eco,-0.005,-0.016,0.010,n/a,1903.9,87.6,17985,7,0
fence_tracker-20261227-1941,fence_tracker,eco,-0.005,-0.013,0.010,n/a,1903.9,87.6,17985,7,0
line_slice-20261227-1950,line_slice,eco,0.010,0.000,0.002,n/a,3914.8,54.3,30944,4,0
epoch_engine-20261227-1950,epoch_engine,eco,0.011,0.000,0.006,n/a,5425.5,55.4,42005,4,0
fence_tracker-20261227-1951,fence_tracker,eco,0.012,0.000,0.010,n/a,1903.9,87.6,17985,7,0
fence_tracker_rev2-20261227-1951,fence_tracker_rev2,eco,0.026,0.000,0.010,n/a,1903.9,87.6,17985,7,0
fence_tracker_rev2-20261227-2017,fence_tracker_rev2,droute,-0.002,-0.002,0.004,n/a,1903.9,87.6,17985,7,0
fence_tracker_rev2-20261227-2017,fence_tracker_rev2,eco,0.029,0.000,0.010,n/a,1903.9,87.6,17985,7,0
fence_tracker-20261227-2017,fence_tracker,droute,-0.003,-0.006,0.004,n/a,1903.9,87.6,17985,7,0
fence_tracker-20261227-2017,fence_tracker,eco,0.014,0.000,0.010,n/a,1903.9,87.6,17985,7,0
fence_tracker-20261227-2118,fence_tracker,droute,-0.006,-0.019,0.002,n/a,1903.9,87.6,17985,7,0
fence_tracker-20261227-2118,fence_tracker,eco,0.029,0.000,0.010,n/a,1903.9,87.6,17985,7,0
fence_tracker_rev2-20261227-2129,fence_tracker_rev2,droute,-0.004,-0.011,0.003,n/a,1903.9,87.6,17985,7,0
fence_tracker_rev2-20261227-2129,fence_tracker_rev2,eco,0.032,0.000,0.010,n/a,1903.9,87.6,17985,7,0
line_slice-20261227-2348,line_slice,synth,n/a,n/a,n/a,n/a,6203.5,n/a,28455,4,n/a
epoch_engine-20261227-2348,epoch_engine,synth,n/a,n/a,n/a,n/a,5917.4,n/a,38923,4,n/a
line_slice-20261227-2348,line_slice,place,0.007,0.000,0.000,n/a,3812.4,53.5,30077,4,n/a
epoch_engine-20261227-2348,epoch_engine,place,0.035,0.000,-0.012,n/a,5285.8,54.2,40852,4,n/a
line_slice-20261227-2348,line_slice,cts,0.004,0.000,0.010,n/a,3905.9,54.2,30837,4,n/a
epoch_engine-20261227-2348,epoch_engine,cts,0.023,0.000,0.009,n/a,5420.0,55.4,41933,4,n/a
line_slice-20261227-2348,line_slice,groute,0.002,0.000,0.000,0,3914.8,54.3,30944,4,n/a
epoch_engine-20261227-2348,epoch_engine,groute,0.008,0.000,0.010,0,5425.5,55.4,42005,4,n/a
line_slice-20261227-2348,line_slice,droute,-0.002,-0.002,0.002,n/a,3914.8,54.3,30944,4,0
line_slice-20261227-2348,line_slice,eco,0.010,0.000,0.002,n/a,3914.8,54.3,30944,4,0
epoch_engine-20261227-2348,epoch_engine,droute,-0.002,-0.007,0.005,n/a,5425.5,55.4,42005,4,0
epoch_engine-20261227-2348,epoch_engine,eco,0.011,0.000,0.006,n/a,5425.5,55.4,42005,4,0
fence_tracker_rev2-20261228-0034,fence_tracker_rev2,synth,n/a,n/a,n/a,n/a,33899.8,n/a,8363,7,n/a
fence_tracker-20261228-0034,fence_tracker,synth,n/a,n/a,n/a,n/a,33899.8,n/a,8363,7,n/a
fence_tracker_rev2-20261228-0034,fence_tracker_rev2,place,0.048,0.000,-0.030,n/a,1563.7,87.1,14548,7,n/a
fence_tracker-20261228-0034,fence_tracker,place,0.048,0.000,-0.030,n/a,1563.7,87.1,14548,7,n/a
fence_tracker_rev2-20261228-0034,fence_tracker_rev2,cts,0.015,0.000,0.010,n/a,1874.1,87.5,17663,7,n/a
fence_tracker-20261228-0034,fence_tracker,cts,0.015,0.000,0.010,n/a,1874.1,87.5,17663,7,n/a
fence_tracker_rev2-20261228-0034,fence_tracker_rev2,groute,0.014,0.000,0.009,0,1899.3,87.6,17925,7,n/a
fence_tracker-20261228-0034,fence_tracker,groute,0.014,0.000,0.009,0,1899.3,87.6,17925,7,n/a
fence_tracker_rev2-20261228-0034,fence_tracker_rev2,droute,-0.004,-0.011,0.003,n/a,1903.9,87.6,17985,7,0
fence_tracker-20261228-0034,fence_tracker,droute,-0.006,-0.019,0.002,n/a,1903.9,87.6,17985,7,0
fence_tracker_rev2-20261228-0034,fence_tracker_rev2,eco,0.032,0.000,0.010,n/a,1903.9,87.6,17985,7,0
fence_tracker-20261228-0034,fence_tracker,eco,0.029,0.000,0.010,n/a,1903.9,87.6,17985,7,0
epoch_engine-20261228-0530,epoch_engine,synth,n/a,n/a,n/a,n/a,6337.8,n/a,42353,4,n/a
epoch_engine-20261228-0530,epoch_engine,place,-0.105,-33.550,-0.012,n/a,5789.4,58.5,44181,4,n/a
epoch_engine-20261228-0530,epoch_engine,cts,0.001,0.000,0.009,n/a,5934.8,59.8,45326,4,n/a
epoch_engine-20261228-0530,epoch_engine,groute,0.001,0.000,0.009,0,5940.1,59.8,45441,4,n/a
epoch_engine-20261228-0547,epoch_engine,synth,n/a,n/a,n/a,n/a,6219.8,n/a,41306,4,n/a
epoch_engine-20261228-0547,epoch_engine,place,-0.019,-0.517,-0.009,n/a,5668.6,57.5,43235,4,n/a
epoch_engine-20261228-0547,epoch_engine,cts,0.003,0.000,0.010,n/a,5808.5,58.7,44354,4,n/a
epoch_engine-20261228-0547,epoch_engine,groute,0.002,0.000,0.010,0,5818.7,58.8,44493,4,n/a
epoch_engine-20261228-0547,epoch_engine,droute,-0.055,-5.348,0.005,n/a,5818.7,58.8,44493,4,0
epoch_engine-20261228-0547,epoch_engine,eco,0.011,0.000,0.005,n/a,5818.7,58.8,44493,4,0
line_slice-20261228-0654,line_slice,groute,0.002,0.000,0.000,0,3914.8,54.3,30944,4,n/a
epoch_engine-20261228-0654,epoch_engine,groute,0.002,0.000,0.010,0,5819.8,58.8,44496,4,n/a
line_slice-20261228-0654,line_slice,droute,-0.002,-0.002,0.002,n/a,3914.8,54.3,30944,4,0
line_slice-20261228-0654,line_slice,eco,0.010,0.000,0.002,n/a,3914.8,54.3,30944,4,0
epoch_engine-20261228-0654,epoch_engine,droute,-0.045,-2.611,0.007,n/a,5819.8,58.8,44496,4,0
epoch_engine-20261228-0654,epoch_engine,eco,0.026,0.000,0.007,n/a,5819.8,58.8,44496,4,0
fence_tracker-20261228-0741,fence_tracker,synth,n/a,n/a,n/a,n/a,34278.3,n/a,8209,7,n/a
fence_tracker_rev2-20261228-0741,fence_tracker_rev2,synth,n/a,n/a,n/a,n/a,34278.3,n/a,8209,7,n/a
fence_tracker-20261228-0741,fence_tracker,place,0.050,0.000,-0.030,n/a,1551.6,87.1,14396,7,n/a
fence_tracker_rev2-20261228-0741,fence_tracker_rev2,place,0.050,0.000,-0.030,n/a,1551.6,87.1,14396,7,n/a
fence_tracker-20261228-0741,fence_tracker,cts,0.018,0.000,0.010,n/a,1831.2,87.5,17123,7,n/a
fence_tracker_rev2-20261228-0741,fence_tracker_rev2,cts,0.018,0.000,0.010,n/a,1831.2,87.5,17123,7,n/a
fence_tracker-20261228-0741,fence_tracker,groute,0.016,0.000,0.010,0,1850.7,87.5,17314,7,n/a
fence_tracker_rev2-20261228-0741,fence_tracker_rev2,groute,0.016,0.000,0.010,0,1850.7,87.5,17314,7,n/a
fence_tracker-20261228-0741,fence_tracker,droute,-0.006,-0.028,0.004,n/a,1852.9,87.5,17341,7,0
fence_tracker_rev2-20261228-0741,fence_tracker_rev2,droute,-0.000,-0.000,0.001,n/a,1852.7,87.5,17339,7,0
fence_tracker_rev2-20261228-0741,fence_tracker_rev2,eco,0.020,0.000,0.010,n/a,1852.7,87.5,17339,7,0
fence_tracker-20261228-0741,fence_tracker,eco,0.015,0.000,0.010,n/a,1852.9,87.5,17341,7,0
