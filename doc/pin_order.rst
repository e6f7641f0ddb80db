.. Written by scripts/pin_order.tcl from the final routed database (make handoff). Do not edit.

Pin order
=========

The table lists every signal pin of lamoni_encap as placed in the routed database: the north
edge from west to east, which is the order of the parser's and deparser's pins, then the west
edge from north to south. Positions are pin centres in micrometres from the block's lower-left
corner. The same table is handed off as ``lamoni_encap_pins.csv``.

.. csv-table::
   :header: "Order", "Pin", "Direction", "Edge", "Layer", "X (um)", "Y (um)"

   1, in_valid, input, north, M5, 3.180, 232.080
   2, in_ready, output, north, M5, 3.468, 232.080
   3, in_desc[0], input, north, M5, 3.756, 232.080
   4, in_desc[1], input, north, M5, 4.044, 232.080
   5, in_desc[2], input, north, M5, 4.332, 232.080
   6, in_desc[3], input, north, M5, 4.620, 232.080
   7, in_desc[4], input, north, M5, 4.860, 232.080
   8, in_desc[5], input, north, M5, 5.148, 232.080
   9, in_desc[6], input, north, M5, 5.436, 232.080
   10, in_desc[7], input, north, M5, 5.724, 232.080
   11, in_desc[8], input, north, M5, 6.012, 232.080
   12, in_desc[9], input, north, M5, 6.300, 232.080
   13, in_desc[10], input, north, M5, 6.588, 232.080
   14, in_desc[11], input, north, M5, 6.876, 232.080
   15, in_desc[12], input, north, M5, 7.164, 232.080
   16, in_desc[13], input, north, M5, 7.452, 232.080
   17, in_desc[14], input, north, M5, 7.692, 232.080
   18, in_desc[15], input, north, M5, 7.980, 232.080
   19, in_desc[16], input, north, M5, 8.268, 232.080
   20, in_desc[17], input, north, M5, 8.556, 232.080
   21, in_desc[18], input, north, M5, 8.844, 232.080
   22, in_desc[19], input, north, M5, 9.132, 232.080
   23, in_desc[20], input, north, M5, 9.420, 232.080
   24, in_desc[21], input, north, M5, 9.708, 232.080
   25, in_desc[22], input, north, M5, 9.996, 232.080
   26, in_desc[23], input, north, M5, 10.284, 232.080
   27, in_desc[24], input, north, M5, 10.524, 232.080
   28, in_desc[25], input, north, M5, 10.812, 232.080
   29, in_desc[26], input, north, M5, 11.100, 232.080
   30, in_desc[27], input, north, M5, 11.388, 232.080
   31, in_desc[28], input, north, M5, 11.676, 232.080
   32, in_desc[29], input, north, M5, 11.964, 232.080
   33, in_desc[30], input, north, M5, 12.252, 232.080
   34, in_desc[31], input, north, M5, 12.540, 232.080
   35, in_desc[32], input, north, M5, 12.828, 232.080
   36, in_desc[33], input, north, M5, 13.116, 232.080
   37, in_desc[34], input, north, M5, 13.356, 232.080
   38, in_desc[35], input, north, M5, 13.644, 232.080
   39, in_desc[36], input, north, M5, 13.932, 232.080
   40, in_desc[37], input, north, M5, 14.220, 232.080
   41, in_desc[38], input, north, M5, 14.508, 232.080
   42, in_desc[39], input, north, M5, 14.796, 232.080
   43, in_desc[40], input, north, M5, 15.084, 232.080
   44, in_desc[41], input, north, M5, 15.372, 232.080
   45, in_desc[42], input, north, M5, 15.660, 232.080
   46, in_desc[43], input, north, M5, 15.948, 232.080
   47, in_desc[44], input, north, M5, 16.188, 232.080
   48, in_desc[45], input, north, M5, 16.476, 232.080
   49, in_desc[46], input, north, M5, 16.764, 232.080
   50, in_desc[47], input, north, M5, 17.052, 232.080
   51, in_desc[48], input, north, M5, 17.340, 232.080
   52, in_desc[49], input, north, M5, 17.628, 232.080
   53, in_desc[50], input, north, M5, 17.916, 232.080
   54, in_desc[51], input, north, M5, 18.204, 232.080
   55, in_desc[52], input, north, M5, 18.492, 232.080
   56, in_desc[53], input, north, M5, 18.780, 232.080
   57, in_desc[54], input, north, M5, 19.020, 232.080
   58, in_desc[55], input, north, M5, 19.308, 232.080
   59, in_desc[56], input, north, M5, 19.596, 232.080
   60, in_desc[57], input, north, M5, 19.884, 232.080
   61, in_desc[58], input, north, M5, 20.172, 232.080
   62, in_desc[59], input, north, M5, 20.460, 232.080
   63, in_desc[60], input, north, M5, 20.748, 232.080
   64, in_desc[61], input, north, M5, 21.036, 232.080
   65, in_desc[62], input, north, M5, 21.324, 232.080
   66, in_desc[63], input, north, M5, 21.612, 232.080
   67, in_desc[64], input, north, M5, 21.852, 232.080
   68, in_desc[65], input, north, M5, 22.140, 232.080
   69, in_desc[66], input, north, M5, 22.428, 232.080
   70, in_desc[67], input, north, M5, 22.716, 232.080
   71, in_desc[68], input, north, M5, 23.004, 232.080
   72, in_desc[69], input, north, M5, 23.292, 232.080
   73, in_desc[70], input, north, M5, 23.580, 232.080
   74, in_desc[71], input, north, M5, 23.868, 232.080
   75, in_desc[72], input, north, M5, 24.156, 232.080
   76, in_desc[73], input, north, M5, 24.444, 232.080
   77, in_desc[74], input, north, M5, 24.684, 232.080
   78, in_desc[75], input, north, M5, 24.972, 232.080
   79, in_desc[76], input, north, M5, 25.260, 232.080
   80, in_desc[77], input, north, M5, 25.548, 232.080
   81, in_desc[78], input, north, M5, 25.836, 232.080
   82, in_desc[79], input, north, M5, 26.124, 232.080
   83, in_desc[80], input, north, M5, 26.412, 232.080
   84, in_desc[81], input, north, M5, 26.700, 232.080
   85, in_desc[82], input, north, M5, 26.988, 232.080
   86, in_desc[83], input, north, M5, 27.276, 232.080
   87, in_desc[84], input, north, M5, 27.516, 232.080
   88, in_desc[85], input, north, M5, 27.804, 232.080
   89, in_desc[86], input, north, M5, 28.092, 232.080
   90, in_desc[87], input, north, M5, 28.380, 232.080
   91, in_desc[88], input, north, M5, 28.668, 232.080
   92, in_desc[89], input, north, M5, 28.956, 232.080
   93, in_desc[90], input, north, M5, 29.244, 232.080
   94, in_desc[91], input, north, M5, 29.532, 232.080
   95, in_desc[92], input, north, M5, 29.820, 232.080
   96, in_desc[93], input, north, M5, 30.108, 232.080
   97, in_desc[94], input, north, M5, 30.348, 232.080
   98, in_desc[95], input, north, M5, 30.636, 232.080
   99, in_desc[96], input, north, M5, 30.924, 232.080
   100, in_desc[97], input, north, M5, 31.212, 232.080
   101, in_desc[98], input, north, M5, 31.500, 232.080
   102, in_desc[99], input, north, M5, 31.788, 232.080
   103, in_desc[100], input, north, M5, 32.076, 232.080
   104, in_desc[101], input, north, M5, 32.364, 232.080
   105, in_desc[102], input, north, M5, 32.652, 232.080
   106, in_desc[103], input, north, M5, 32.940, 232.080
   107, in_desc[104], input, north, M5, 33.180, 232.080
   108, in_desc[105], input, north, M5, 33.468, 232.080
   109, in_desc[106], input, north, M5, 33.756, 232.080
   110, in_desc[107], input, north, M5, 34.044, 232.080
   111, in_desc[108], input, north, M5, 34.332, 232.080
   112, in_desc[109], input, north, M5, 34.620, 232.080
   113, in_desc[110], input, north, M5, 34.908, 232.080
   114, in_desc[111], input, north, M5, 35.196, 232.080
   115, in_desc[112], input, north, M5, 35.484, 232.080
   116, in_desc[113], input, north, M5, 35.772, 232.080
   117, in_desc[114], input, north, M5, 36.012, 232.080
   118, in_desc[115], input, north, M5, 36.300, 232.080
   119, in_desc[116], input, north, M5, 36.588, 232.080
   120, in_desc[117], input, north, M5, 36.876, 232.080
   121, in_desc[118], input, north, M5, 37.164, 232.080
   122, in_desc[119], input, north, M5, 37.452, 232.080
   123, in_desc[120], input, north, M5, 37.740, 232.080
   124, in_desc[121], input, north, M5, 38.028, 232.080
   125, in_desc[122], input, north, M5, 38.316, 232.080
   126, in_desc[123], input, north, M5, 38.604, 232.080
   127, in_desc[124], input, north, M5, 38.844, 232.080
   128, in_desc[125], input, north, M5, 39.132, 232.080
   129, in_desc[126], input, north, M5, 39.420, 232.080
   130, in_desc[127], input, north, M5, 39.708, 232.080
   131, out_stack[0], output, north, M5, 39.996, 232.080
   132, out_stack[1], output, north, M5, 40.284, 232.080
   133, out_stack[2], output, north, M5, 40.572, 232.080
   134, out_stack[3], output, north, M5, 40.860, 232.080
   135, out_stack[4], output, north, M5, 41.148, 232.080
   136, out_stack[5], output, north, M5, 41.436, 232.080
   137, out_stack[6], output, north, M5, 41.676, 232.080
   138, out_stack[7], output, north, M5, 41.964, 232.080
   139, out_stack[8], output, north, M5, 42.252, 232.080
   140, out_stack[9], output, north, M5, 42.540, 232.080
   141, out_stack[10], output, north, M5, 42.828, 232.080
   142, out_stack[11], output, north, M5, 43.116, 232.080
   143, out_stack[12], output, north, M5, 43.404, 232.080
   144, out_stack[13], output, north, M5, 43.692, 232.080
   145, out_stack[14], output, north, M5, 43.980, 232.080
   146, out_stack[15], output, north, M5, 44.268, 232.080
   147, out_stack[16], output, north, M5, 44.508, 232.080
   148, out_stack[17], output, north, M5, 44.796, 232.080
   149, out_stack[18], output, north, M5, 45.084, 232.080
   150, out_stack[19], output, north, M5, 45.372, 232.080
   151, out_stack[20], output, north, M5, 45.660, 232.080
   152, out_stack[21], output, north, M5, 45.948, 232.080
   153, out_stack[22], output, north, M5, 46.236, 232.080
   154, out_stack[23], output, north, M5, 46.524, 232.080
   155, out_stack[24], output, north, M5, 46.812, 232.080
   156, out_stack[25], output, north, M5, 47.100, 232.080
   157, out_stack[26], output, north, M5, 47.340, 232.080
   158, out_stack[27], output, north, M5, 47.628, 232.080
   159, out_stack[28], output, north, M5, 47.916, 232.080
   160, out_stack[29], output, north, M5, 48.204, 232.080
   161, out_stack[30], output, north, M5, 48.492, 232.080
   162, out_stack[31], output, north, M5, 48.780, 232.080
   163, out_stack[32], output, north, M5, 49.068, 232.080
   164, out_stack[33], output, north, M5, 49.356, 232.080
   165, out_stack[34], output, north, M5, 49.644, 232.080
   166, out_stack[35], output, north, M5, 49.932, 232.080
   167, out_stack[36], output, north, M5, 50.172, 232.080
   168, out_stack[37], output, north, M5, 50.460, 232.080
   169, out_stack[38], output, north, M5, 50.748, 232.080
   170, out_stack[39], output, north, M5, 51.036, 232.080
   171, out_stack[40], output, north, M5, 51.324, 232.080
   172, out_stack[41], output, north, M5, 51.612, 232.080
   173, out_stack[42], output, north, M5, 51.900, 232.080
   174, out_stack[43], output, north, M5, 52.188, 232.080
   175, out_stack[44], output, north, M5, 52.476, 232.080
   176, out_stack[45], output, north, M5, 52.764, 232.080
   177, out_stack[46], output, north, M5, 53.004, 232.080
   178, out_stack[47], output, north, M5, 53.292, 232.080
   179, out_stack[48], output, north, M5, 53.580, 232.080
   180, out_stack[49], output, north, M5, 53.868, 232.080
   181, out_stack[50], output, north, M5, 54.156, 232.080
   182, out_stack[51], output, north, M5, 54.444, 232.080
   183, out_stack[52], output, north, M5, 54.732, 232.080
   184, out_stack[53], output, north, M5, 55.020, 232.080
   185, out_stack[54], output, north, M5, 55.308, 232.080
   186, out_stack[55], output, north, M5, 55.596, 232.080
   187, out_stack[56], output, north, M5, 55.836, 232.080
   188, out_stack[57], output, north, M5, 56.124, 232.080
   189, out_stack[58], output, north, M5, 56.412, 232.080
   190, out_stack[59], output, north, M5, 56.700, 232.080
   191, out_stack[60], output, north, M5, 56.988, 232.080
   192, out_stack[61], output, north, M5, 57.276, 232.080
   193, out_stack[62], output, north, M5, 57.564, 232.080
   194, out_stack[63], output, north, M5, 57.852, 232.080
   195, out_stack[64], output, north, M5, 58.140, 232.080
   196, out_stack[65], output, north, M5, 58.428, 232.080
   197, out_stack[66], output, north, M5, 58.668, 232.080
   198, out_stack[67], output, north, M5, 58.956, 232.080
   199, out_stack[68], output, north, M5, 59.244, 232.080
   200, out_stack[69], output, north, M5, 59.532, 232.080
   201, out_stack[70], output, north, M5, 59.820, 232.080
   202, out_stack[71], output, north, M5, 60.108, 232.080
   203, out_stack[72], output, north, M5, 60.396, 232.080
   204, out_stack[73], output, north, M5, 60.684, 232.080
   205, out_stack[74], output, north, M5, 60.972, 232.080
   206, out_stack[75], output, north, M5, 61.260, 232.080
   207, out_stack[76], output, north, M5, 61.500, 232.080
   208, out_stack[77], output, north, M5, 61.788, 232.080
   209, out_stack[78], output, north, M5, 62.076, 232.080
   210, out_stack[79], output, north, M5, 62.364, 232.080
   211, out_stack[80], output, north, M5, 62.652, 232.080
   212, out_stack[81], output, north, M5, 62.940, 232.080
   213, out_stack[82], output, north, M5, 63.228, 232.080
   214, out_stack[83], output, north, M5, 63.516, 232.080
   215, out_stack[84], output, north, M5, 63.804, 232.080
   216, out_stack[85], output, north, M5, 64.092, 232.080
   217, out_stack[86], output, north, M5, 64.332, 232.080
   218, out_stack[87], output, north, M5, 64.620, 232.080
   219, out_stack[88], output, north, M5, 64.908, 232.080
   220, out_stack[89], output, north, M5, 65.196, 232.080
   221, out_stack[90], output, north, M5, 65.484, 232.080
   222, out_stack[91], output, north, M5, 65.772, 232.080
   223, out_stack[92], output, north, M5, 66.060, 232.080
   224, out_stack[93], output, north, M5, 66.348, 232.080
   225, out_stack[94], output, north, M5, 66.636, 232.080
   226, out_stack[95], output, north, M5, 66.924, 232.080
   227, out_stack[96], output, north, M5, 67.164, 232.080
   228, out_stack[97], output, north, M5, 67.452, 232.080
   229, out_stack[98], output, north, M5, 67.740, 232.080
   230, out_stack[99], output, north, M5, 68.028, 232.080
   231, out_stack[100], output, north, M5, 68.316, 232.080
   232, out_stack[101], output, north, M5, 68.604, 232.080
   233, out_stack[102], output, north, M5, 68.892, 232.080
   234, out_stack[103], output, north, M5, 69.180, 232.080
   235, out_stack[104], output, north, M5, 69.468, 232.080
   236, out_stack[105], output, north, M5, 69.756, 232.080
   237, out_stack[106], output, north, M5, 69.996, 232.080
   238, out_stack[107], output, north, M5, 70.284, 232.080
   239, out_stack[108], output, north, M5, 70.572, 232.080
   240, out_stack[109], output, north, M5, 70.860, 232.080
   241, out_stack[110], output, north, M5, 71.148, 232.080
   242, out_stack[111], output, north, M5, 71.436, 232.080
   243, out_stack[112], output, north, M5, 71.724, 232.080
   244, out_stack[113], output, north, M5, 72.012, 232.080
   245, out_stack[114], output, north, M5, 72.300, 232.080
   246, out_stack[115], output, north, M5, 72.588, 232.080
   247, out_stack[116], output, north, M5, 72.828, 232.080
   248, out_stack[117], output, north, M5, 73.116, 232.080
   249, out_stack[118], output, north, M5, 73.404, 232.080
   250, out_stack[119], output, north, M5, 73.692, 232.080
   251, out_stack[120], output, north, M5, 73.980, 232.080
   252, out_stack[121], output, north, M5, 74.268, 232.080
   253, out_stack[122], output, north, M5, 74.556, 232.080
   254, out_stack[123], output, north, M5, 74.844, 232.080
   255, out_stack[124], output, north, M5, 75.132, 232.080
   256, out_stack[125], output, north, M5, 75.420, 232.080
   257, out_stack[126], output, north, M5, 75.660, 232.080
   258, out_stack[127], output, north, M5, 75.948, 232.080
   259, out_stack[128], output, north, M5, 76.236, 232.080
   260, out_stack[129], output, north, M5, 76.524, 232.080
   261, out_stack[130], output, north, M5, 76.812, 232.080
   262, out_stack[131], output, north, M5, 77.100, 232.080
   263, out_stack[132], output, north, M5, 77.388, 232.080
   264, out_stack[133], output, north, M5, 77.676, 232.080
   265, out_stack[134], output, north, M5, 77.964, 232.080
   266, out_stack[135], output, north, M5, 78.252, 232.080
   267, out_stack[136], output, north, M5, 78.492, 232.080
   268, out_stack[137], output, north, M5, 78.780, 232.080
   269, out_stack[138], output, north, M5, 79.068, 232.080
   270, out_stack[139], output, north, M5, 79.356, 232.080
   271, out_stack[140], output, north, M5, 79.644, 232.080
   272, out_stack[141], output, north, M5, 79.932, 232.080
   273, out_stack[142], output, north, M5, 80.220, 232.080
   274, out_stack[143], output, north, M5, 80.508, 232.080
   275, out_stack[144], output, north, M5, 80.796, 232.080
   276, out_stack[145], output, north, M5, 81.084, 232.080
   277, out_stack[146], output, north, M5, 81.324, 232.080
   278, out_stack[147], output, north, M5, 81.612, 232.080
   279, out_stack[148], output, north, M5, 81.900, 232.080
   280, out_stack[149], output, north, M5, 82.188, 232.080
   281, out_stack[150], output, north, M5, 82.476, 232.080
   282, out_stack[151], output, north, M5, 82.764, 232.080
   283, out_stack[152], output, north, M5, 83.052, 232.080
   284, out_stack[153], output, north, M5, 83.340, 232.080
   285, out_stack[154], output, north, M5, 83.628, 232.080
   286, out_stack[155], output, north, M5, 83.916, 232.080
   287, out_stack[156], output, north, M5, 84.156, 232.080
   288, out_stack[157], output, north, M5, 84.444, 232.080
   289, out_stack[158], output, north, M5, 84.732, 232.080
   290, out_stack[159], output, north, M5, 85.020, 232.080
   291, out_stack[160], output, north, M5, 85.308, 232.080
   292, out_stack[161], output, north, M5, 85.596, 232.080
   293, out_stack[162], output, north, M5, 85.884, 232.080
   294, out_stack[163], output, north, M5, 86.172, 232.080
   295, out_stack[164], output, north, M5, 86.460, 232.080
   296, out_stack[165], output, north, M5, 86.748, 232.080
   297, out_stack[166], output, north, M5, 86.988, 232.080
   298, out_stack[167], output, north, M5, 87.276, 232.080
   299, out_stack[168], output, north, M5, 87.564, 232.080
   300, out_stack[169], output, north, M5, 87.852, 232.080
   301, out_stack[170], output, north, M5, 88.140, 232.080
   302, out_stack[171], output, north, M5, 88.428, 232.080
   303, out_stack[172], output, north, M5, 88.716, 232.080
   304, out_stack[173], output, north, M5, 89.004, 232.080
   305, out_stack[174], output, north, M5, 89.292, 232.080
   306, out_stack[175], output, north, M5, 89.580, 232.080
   307, out_stack[176], output, north, M5, 89.820, 232.080
   308, out_stack[177], output, north, M5, 90.108, 232.080
   309, out_stack[178], output, north, M5, 90.396, 232.080
   310, out_stack[179], output, north, M5, 90.684, 232.080
   311, out_stack[180], output, north, M5, 90.972, 232.080
   312, out_stack[181], output, north, M5, 91.260, 232.080
   313, out_stack[182], output, north, M5, 91.548, 232.080
   314, out_stack[183], output, north, M5, 91.836, 232.080
   315, out_stack[184], output, north, M5, 92.124, 232.080
   316, out_stack[185], output, north, M5, 92.412, 232.080
   317, out_stack[186], output, north, M5, 92.652, 232.080
   318, out_stack[187], output, north, M5, 92.940, 232.080
   319, out_stack[188], output, north, M5, 93.228, 232.080
   320, out_stack[189], output, north, M5, 93.516, 232.080
   321, out_stack[190], output, north, M5, 93.804, 232.080
   322, out_stack[191], output, north, M5, 94.092, 232.080
   323, out_stack[192], output, north, M5, 94.380, 232.080
   324, out_stack[193], output, north, M5, 94.668, 232.080
   325, out_stack[194], output, north, M5, 94.956, 232.080
   326, out_stack[195], output, north, M5, 95.244, 232.080
   327, out_stack[196], output, north, M5, 95.484, 232.080
   328, out_stack[197], output, north, M5, 95.772, 232.080
   329, out_stack[198], output, north, M5, 96.060, 232.080
   330, out_stack[199], output, north, M5, 96.348, 232.080
   331, out_stack[200], output, north, M5, 96.636, 232.080
   332, out_stack[201], output, north, M5, 96.924, 232.080
   333, out_stack[202], output, north, M5, 97.212, 232.080
   334, out_stack[203], output, north, M5, 97.500, 232.080
   335, out_stack[204], output, north, M5, 97.788, 232.080
   336, out_stack[205], output, north, M5, 98.076, 232.080
   337, out_stack[206], output, north, M5, 98.316, 232.080
   338, out_stack[207], output, north, M5, 98.604, 232.080
   339, out_stack[208], output, north, M5, 98.892, 232.080
   340, out_stack[209], output, north, M5, 99.180, 232.080
   341, out_stack[210], output, north, M5, 99.468, 232.080
   342, out_stack[211], output, north, M5, 99.756, 232.080
   343, out_stack[212], output, north, M5, 100.044, 232.080
   344, out_stack[213], output, north, M5, 100.332, 232.080
   345, out_stack[214], output, north, M5, 100.620, 232.080
   346, out_stack[215], output, north, M5, 100.908, 232.080
   347, out_stack[216], output, north, M5, 101.148, 232.080
   348, out_stack[217], output, north, M5, 101.436, 232.080
   349, out_stack[218], output, north, M5, 101.724, 232.080
   350, out_stack[219], output, north, M5, 102.012, 232.080
   351, out_stack[220], output, north, M5, 102.300, 232.080
   352, out_stack[221], output, north, M5, 102.588, 232.080
   353, out_stack[222], output, north, M5, 102.876, 232.080
   354, out_stack[223], output, north, M5, 103.164, 232.080
   355, out_stack[224], output, north, M5, 103.452, 232.080
   356, out_stack[225], output, north, M5, 103.740, 232.080
   357, out_stack[226], output, north, M5, 103.980, 232.080
   358, out_stack[227], output, north, M5, 104.268, 232.080
   359, out_stack[228], output, north, M5, 104.556, 232.080
   360, out_stack[229], output, north, M5, 104.844, 232.080
   361, out_stack[230], output, north, M5, 105.132, 232.080
   362, out_stack[231], output, north, M5, 105.420, 232.080
   363, out_stack[232], output, north, M5, 105.708, 232.080
   364, out_stack[233], output, north, M5, 105.996, 232.080
   365, out_stack[234], output, north, M5, 106.284, 232.080
   366, out_stack[235], output, north, M5, 106.572, 232.080
   367, out_stack[236], output, north, M5, 106.812, 232.080
   368, out_stack[237], output, north, M5, 107.100, 232.080
   369, out_stack[238], output, north, M5, 107.388, 232.080
   370, out_stack[239], output, north, M5, 107.676, 232.080
   371, out_stack[240], output, north, M5, 107.964, 232.080
   372, out_stack[241], output, north, M5, 108.252, 232.080
   373, out_stack[242], output, north, M5, 108.540, 232.080
   374, out_stack[243], output, north, M5, 108.828, 232.080
   375, out_stack[244], output, north, M5, 109.116, 232.080
   376, out_stack[245], output, north, M5, 109.404, 232.080
   377, out_stack[246], output, north, M5, 109.644, 232.080
   378, out_stack[247], output, north, M5, 109.932, 232.080
   379, out_stack[248], output, north, M5, 110.220, 232.080
   380, out_stack[249], output, north, M5, 110.508, 232.080
   381, out_stack[250], output, north, M5, 110.796, 232.080
   382, out_stack[251], output, north, M5, 111.084, 232.080
   383, out_stack[252], output, north, M5, 111.372, 232.080
   384, out_stack[253], output, north, M5, 111.660, 232.080
   385, out_stack[254], output, north, M5, 111.948, 232.080
   386, out_stack[255], output, north, M5, 112.236, 232.080
   387, out_stack[256], output, north, M5, 112.476, 232.080
   388, out_stack[257], output, north, M5, 112.764, 232.080
   389, out_stack[258], output, north, M5, 113.052, 232.080
   390, out_stack[259], output, north, M5, 113.340, 232.080
   391, out_stack[260], output, north, M5, 113.628, 232.080
   392, out_stack[261], output, north, M5, 113.916, 232.080
   393, out_stack[262], output, north, M5, 114.204, 232.080
   394, out_stack[263], output, north, M5, 114.492, 232.080
   395, out_stack[264], output, north, M5, 114.780, 232.080
   396, out_stack[265], output, north, M5, 115.068, 232.080
   397, out_stack[266], output, north, M5, 115.308, 232.080
   398, out_stack[267], output, north, M5, 115.596, 232.080
   399, out_stack[268], output, north, M5, 115.884, 232.080
   400, out_stack[269], output, north, M5, 116.172, 232.080
   401, out_stack[270], output, north, M5, 116.460, 232.080
   402, out_stack[271], output, north, M5, 116.748, 232.080
   403, out_stack[272], output, north, M5, 117.036, 232.080
   404, out_stack[273], output, north, M5, 117.324, 232.080
   405, out_stack[274], output, north, M5, 117.612, 232.080
   406, out_stack[275], output, north, M5, 117.900, 232.080
   407, out_stack[276], output, north, M5, 118.140, 232.080
   408, out_stack[277], output, north, M5, 118.428, 232.080
   409, out_stack[278], output, north, M5, 118.716, 232.080
   410, out_stack[279], output, north, M5, 119.004, 232.080
   411, out_stack[280], output, north, M5, 119.292, 232.080
   412, out_stack[281], output, north, M5, 119.580, 232.080
   413, out_stack[282], output, north, M5, 119.868, 232.080
   414, out_stack[283], output, north, M5, 120.156, 232.080
   415, out_stack[284], output, north, M5, 120.444, 232.080
   416, out_stack[285], output, north, M5, 120.732, 232.080
   417, out_stack[286], output, north, M5, 120.972, 232.080
   418, out_stack[287], output, north, M5, 121.260, 232.080
   419, out_stack[288], output, north, M5, 121.548, 232.080
   420, out_stack[289], output, north, M5, 121.836, 232.080
   421, out_stack[290], output, north, M5, 122.124, 232.080
   422, out_stack[291], output, north, M5, 122.412, 232.080
   423, out_stack[292], output, north, M5, 122.700, 232.080
   424, out_stack[293], output, north, M5, 122.988, 232.080
   425, out_stack[294], output, north, M5, 123.276, 232.080
   426, out_stack[295], output, north, M5, 123.564, 232.080
   427, out_stack[296], output, north, M5, 123.804, 232.080
   428, out_stack[297], output, north, M5, 124.092, 232.080
   429, out_stack[298], output, north, M5, 124.380, 232.080
   430, out_stack[299], output, north, M5, 124.668, 232.080
   431, out_stack[300], output, north, M5, 124.956, 232.080
   432, out_stack[301], output, north, M5, 125.244, 232.080
   433, out_stack[302], output, north, M5, 125.532, 232.080
   434, out_stack[303], output, north, M5, 125.820, 232.080
   435, out_stack[304], output, north, M5, 126.108, 232.080
   436, out_stack[305], output, north, M5, 126.396, 232.080
   437, out_stack[306], output, north, M5, 126.684, 232.080
   438, out_stack[307], output, north, M5, 126.924, 232.080
   439, out_stack[308], output, north, M5, 127.212, 232.080
   440, out_stack[309], output, north, M5, 127.500, 232.080
   441, out_stack[310], output, north, M5, 127.788, 232.080
   442, out_stack[311], output, north, M5, 128.076, 232.080
   443, out_stack[312], output, north, M5, 128.364, 232.080
   444, out_stack[313], output, north, M5, 128.652, 232.080
   445, out_stack[314], output, north, M5, 128.940, 232.080
   446, out_stack[315], output, north, M5, 129.228, 232.080
   447, out_stack[316], output, north, M5, 129.516, 232.080
   448, out_stack[317], output, north, M5, 129.756, 232.080
   449, out_stack[318], output, north, M5, 130.044, 232.080
   450, out_stack[319], output, north, M5, 130.332, 232.080
   451, out_stack[320], output, north, M5, 130.620, 232.080
   452, out_stack[321], output, north, M5, 130.908, 232.080
   453, out_stack[322], output, north, M5, 131.196, 232.080
   454, out_stack[323], output, north, M5, 131.484, 232.080
   455, out_stack[324], output, north, M5, 131.772, 232.080
   456, out_stack[325], output, north, M5, 132.060, 232.080
   457, out_stack[326], output, north, M5, 132.348, 232.080
   458, out_stack[327], output, north, M5, 132.588, 232.080
   459, out_stack[328], output, north, M5, 132.876, 232.080
   460, out_stack[329], output, north, M5, 133.164, 232.080
   461, out_stack[330], output, north, M5, 133.452, 232.080
   462, out_stack[331], output, north, M5, 133.740, 232.080
   463, out_stack[332], output, north, M5, 134.028, 232.080
   464, out_stack[333], output, north, M5, 134.316, 232.080
   465, out_stack[334], output, north, M5, 134.604, 232.080
   466, out_stack[335], output, north, M5, 134.892, 232.080
   467, out_stack[336], output, north, M5, 135.180, 232.080
   468, out_stack[337], output, north, M5, 135.420, 232.080
   469, out_stack[338], output, north, M5, 135.708, 232.080
   470, out_stack[339], output, north, M5, 135.996, 232.080
   471, out_stack[340], output, north, M5, 136.284, 232.080
   472, out_stack[341], output, north, M5, 136.572, 232.080
   473, out_stack[342], output, north, M5, 136.860, 232.080
   474, out_stack[343], output, north, M5, 137.148, 232.080
   475, out_stack[344], output, north, M5, 137.436, 232.080
   476, out_stack[345], output, north, M5, 137.724, 232.080
   477, out_stack[346], output, north, M5, 138.012, 232.080
   478, out_stack[347], output, north, M5, 138.252, 232.080
   479, out_stack[348], output, north, M5, 138.540, 232.080
   480, out_stack[349], output, north, M5, 138.828, 232.080
   481, out_stack[350], output, north, M5, 139.116, 232.080
   482, out_stack[351], output, north, M5, 139.404, 232.080
   483, out_stack[352], output, north, M5, 139.692, 232.080
   484, out_stack[353], output, north, M5, 139.980, 232.080
   485, out_stack[354], output, north, M5, 140.268, 232.080
   486, out_stack[355], output, north, M5, 140.556, 232.080
   487, out_stack[356], output, north, M5, 140.844, 232.080
   488, out_stack[357], output, north, M5, 141.084, 232.080
   489, out_stack[358], output, north, M5, 141.372, 232.080
   490, out_stack[359], output, north, M5, 141.660, 232.080
   491, out_stack[360], output, north, M5, 141.948, 232.080
   492, out_stack[361], output, north, M5, 142.236, 232.080
   493, out_stack[362], output, north, M5, 142.524, 232.080
   494, out_stack[363], output, north, M5, 142.812, 232.080
   495, out_stack[364], output, north, M5, 143.100, 232.080
   496, out_stack[365], output, north, M5, 143.388, 232.080
   497, out_stack[366], output, north, M5, 143.676, 232.080
   498, out_stack[367], output, north, M5, 143.916, 232.080
   499, out_stack[368], output, north, M5, 144.204, 232.080
   500, out_stack[369], output, north, M5, 144.492, 232.080
   501, out_stack[370], output, north, M5, 144.780, 232.080
   502, out_stack[371], output, north, M5, 145.068, 232.080
   503, out_stack[372], output, north, M5, 145.356, 232.080
   504, out_stack[373], output, north, M5, 145.644, 232.080
   505, out_stack[374], output, north, M5, 145.932, 232.080
   506, out_stack[375], output, north, M5, 146.220, 232.080
   507, out_stack[376], output, north, M5, 146.508, 232.080
   508, out_stack[377], output, north, M5, 146.748, 232.080
   509, out_stack[378], output, north, M5, 147.036, 232.080
   510, out_stack[379], output, north, M5, 147.324, 232.080
   511, out_stack[380], output, north, M5, 147.612, 232.080
   512, out_stack[381], output, north, M5, 147.900, 232.080
   513, out_stack[382], output, north, M5, 148.188, 232.080
   514, out_stack[383], output, north, M5, 148.476, 232.080
   515, out_stack[384], output, north, M5, 148.764, 232.080
   516, out_stack[385], output, north, M5, 149.052, 232.080
   517, out_stack[386], output, north, M5, 149.340, 232.080
   518, out_stack[387], output, north, M5, 149.580, 232.080
   519, out_stack[388], output, north, M5, 149.868, 232.080
   520, out_stack[389], output, north, M5, 150.156, 232.080
   521, out_stack[390], output, north, M5, 150.444, 232.080
   522, out_stack[391], output, north, M5, 150.732, 232.080
   523, out_stack[392], output, north, M5, 151.020, 232.080
   524, out_stack[393], output, north, M5, 151.308, 232.080
   525, out_stack[394], output, north, M5, 151.596, 232.080
   526, out_stack[395], output, north, M5, 151.884, 232.080
   527, out_stack[396], output, north, M5, 152.172, 232.080
   528, out_stack[397], output, north, M5, 152.412, 232.080
   529, out_stack[398], output, north, M5, 152.700, 232.080
   530, out_stack[399], output, north, M5, 152.988, 232.080
   531, out_stack[400], output, north, M5, 153.276, 232.080
   532, out_stack[401], output, north, M5, 153.564, 232.080
   533, out_stack[402], output, north, M5, 153.852, 232.080
   534, out_stack[403], output, north, M5, 154.140, 232.080
   535, out_stack[404], output, north, M5, 154.428, 232.080
   536, out_stack[405], output, north, M5, 154.716, 232.080
   537, out_stack[406], output, north, M5, 155.004, 232.080
   538, out_stack[407], output, north, M5, 155.244, 232.080
   539, out_stack[408], output, north, M5, 155.532, 232.080
   540, out_stack[409], output, north, M5, 155.820, 232.080
   541, out_stack[410], output, north, M5, 156.108, 232.080
   542, out_stack[411], output, north, M5, 156.396, 232.080
   543, out_stack[412], output, north, M5, 156.684, 232.080
   544, out_stack[413], output, north, M5, 156.972, 232.080
   545, out_stack[414], output, north, M5, 157.260, 232.080
   546, out_stack[415], output, north, M5, 157.548, 232.080
   547, out_stack[416], output, north, M5, 157.836, 232.080
   548, out_stack[417], output, north, M5, 158.076, 232.080
   549, out_stack[418], output, north, M5, 158.364, 232.080
   550, out_stack[419], output, north, M5, 158.652, 232.080
   551, out_stack[420], output, north, M5, 158.940, 232.080
   552, out_stack[421], output, north, M5, 159.228, 232.080
   553, out_stack[422], output, north, M5, 159.516, 232.080
   554, out_stack[423], output, north, M5, 159.804, 232.080
   555, out_stack[424], output, north, M5, 160.092, 232.080
   556, out_stack[425], output, north, M5, 160.380, 232.080
   557, out_stack[426], output, north, M5, 160.668, 232.080
   558, out_stack[427], output, north, M5, 160.908, 232.080
   559, out_stack[428], output, north, M5, 161.196, 232.080
   560, out_stack[429], output, north, M5, 161.484, 232.080
   561, out_stack[430], output, north, M5, 161.772, 232.080
   562, out_stack[431], output, north, M5, 162.060, 232.080
   563, out_stack[432], output, north, M5, 162.348, 232.080
   564, out_stack[433], output, north, M5, 162.636, 232.080
   565, out_stack[434], output, north, M5, 162.924, 232.080
   566, out_stack[435], output, north, M5, 163.212, 232.080
   567, out_stack[436], output, north, M5, 163.500, 232.080
   568, out_stack[437], output, north, M5, 163.740, 232.080
   569, out_stack[438], output, north, M5, 164.028, 232.080
   570, out_stack[439], output, north, M5, 164.316, 232.080
   571, out_stack[440], output, north, M5, 164.604, 232.080
   572, out_stack[441], output, north, M5, 164.892, 232.080
   573, out_stack[442], output, north, M5, 165.180, 232.080
   574, out_stack[443], output, north, M5, 165.468, 232.080
   575, out_stack[444], output, north, M5, 165.756, 232.080
   576, out_stack[445], output, north, M5, 166.044, 232.080
   577, out_stack[446], output, north, M5, 166.332, 232.080
   578, out_stack[447], output, north, M5, 166.572, 232.080
   579, out_stack[448], output, north, M5, 166.860, 232.080
   580, out_stack[449], output, north, M5, 167.148, 232.080
   581, out_stack[450], output, north, M5, 167.436, 232.080
   582, out_stack[451], output, north, M5, 167.724, 232.080
   583, out_stack[452], output, north, M5, 168.012, 232.080
   584, out_stack[453], output, north, M5, 168.300, 232.080
   585, out_stack[454], output, north, M5, 168.588, 232.080
   586, out_stack[455], output, north, M5, 168.876, 232.080
   587, out_stack[456], output, north, M5, 169.164, 232.080
   588, out_stack[457], output, north, M5, 169.404, 232.080
   589, out_stack[458], output, north, M5, 169.692, 232.080
   590, out_stack[459], output, north, M5, 169.980, 232.080
   591, out_stack[460], output, north, M5, 170.268, 232.080
   592, out_stack[461], output, north, M5, 170.556, 232.080
   593, out_stack[462], output, north, M5, 170.844, 232.080
   594, out_stack[463], output, north, M5, 171.132, 232.080
   595, out_stack[464], output, north, M5, 171.420, 232.080
   596, out_stack[465], output, north, M5, 171.708, 232.080
   597, out_stack[466], output, north, M5, 171.996, 232.080
   598, out_stack[467], output, north, M5, 172.236, 232.080
   599, out_stack[468], output, north, M5, 172.524, 232.080
   600, out_stack[469], output, north, M5, 172.812, 232.080
   601, out_stack[470], output, north, M5, 173.100, 232.080
   602, out_stack[471], output, north, M5, 173.388, 232.080
   603, out_stack[472], output, north, M5, 173.676, 232.080
   604, out_stack[473], output, north, M5, 173.964, 232.080
   605, out_stack[474], output, north, M5, 174.252, 232.080
   606, out_stack[475], output, north, M5, 174.540, 232.080
   607, out_stack[476], output, north, M5, 174.828, 232.080
   608, out_stack[477], output, north, M5, 175.068, 232.080
   609, out_stack[478], output, north, M5, 175.356, 232.080
   610, out_stack[479], output, north, M5, 175.644, 232.080
   611, out_stack[480], output, north, M5, 175.932, 232.080
   612, out_stack[481], output, north, M5, 176.220, 232.080
   613, out_stack[482], output, north, M5, 176.508, 232.080
   614, out_stack[483], output, north, M5, 176.796, 232.080
   615, out_stack[484], output, north, M5, 177.084, 232.080
   616, out_stack[485], output, north, M5, 177.372, 232.080
   617, out_stack[486], output, north, M5, 177.660, 232.080
   618, out_stack[487], output, north, M5, 177.900, 232.080
   619, out_stack[488], output, north, M5, 178.188, 232.080
   620, out_stack[489], output, north, M5, 178.476, 232.080
   621, out_stack[490], output, north, M5, 178.764, 232.080
   622, out_stack[491], output, north, M5, 179.052, 232.080
   623, out_stack[492], output, north, M5, 179.340, 232.080
   624, out_stack[493], output, north, M5, 179.628, 232.080
   625, out_stack[494], output, north, M5, 179.916, 232.080
   626, out_stack[495], output, north, M5, 180.204, 232.080
   627, out_stack[496], output, north, M5, 180.492, 232.080
   628, out_stack[497], output, north, M5, 180.732, 232.080
   629, out_stack[498], output, north, M5, 181.020, 232.080
   630, out_stack[499], output, north, M5, 181.308, 232.080
   631, out_stack[500], output, north, M5, 181.596, 232.080
   632, out_stack[501], output, north, M5, 181.884, 232.080
   633, out_stack[502], output, north, M5, 182.172, 232.080
   634, out_stack[503], output, north, M5, 182.460, 232.080
   635, out_stack[504], output, north, M5, 182.748, 232.080
   636, out_stack[505], output, north, M5, 183.036, 232.080
   637, out_stack[506], output, north, M5, 183.324, 232.080
   638, out_stack[507], output, north, M5, 183.564, 232.080
   639, out_stack[508], output, north, M5, 183.852, 232.080
   640, out_stack[509], output, north, M5, 184.140, 232.080
   641, out_stack[510], output, north, M5, 184.428, 232.080
   642, out_stack[511], output, north, M5, 184.716, 232.080
   643, out_stack[512], output, north, M5, 185.004, 232.080
   644, out_stack[513], output, north, M5, 185.292, 232.080
   645, out_stack[514], output, north, M5, 185.580, 232.080
   646, out_stack[515], output, north, M5, 185.868, 232.080
   647, out_stack[516], output, north, M5, 186.156, 232.080
   648, out_stack[517], output, north, M5, 186.396, 232.080
   649, out_stack[518], output, north, M5, 186.684, 232.080
   650, out_stack[519], output, north, M5, 186.972, 232.080
   651, out_stack[520], output, north, M5, 187.260, 232.080
   652, out_stack[521], output, north, M5, 187.548, 232.080
   653, out_stack[522], output, north, M5, 187.836, 232.080
   654, out_stack[523], output, north, M5, 188.124, 232.080
   655, out_stack[524], output, north, M5, 188.412, 232.080
   656, out_stack[525], output, north, M5, 188.700, 232.080
   657, out_stack[526], output, north, M5, 188.988, 232.080
   658, out_stack[527], output, north, M5, 189.228, 232.080
   659, out_stack[528], output, north, M5, 189.516, 232.080
   660, out_stack[529], output, north, M5, 189.804, 232.080
   661, out_stack[530], output, north, M5, 190.092, 232.080
   662, out_stack[531], output, north, M5, 190.380, 232.080
   663, out_stack[532], output, north, M5, 190.668, 232.080
   664, out_stack[533], output, north, M5, 190.956, 232.080
   665, out_stack[534], output, north, M5, 191.244, 232.080
   666, out_stack[535], output, north, M5, 191.532, 232.080
   667, out_stack[536], output, north, M5, 191.820, 232.080
   668, out_stack[537], output, north, M5, 192.060, 232.080
   669, out_stack[538], output, north, M5, 192.348, 232.080
   670, out_stack[539], output, north, M5, 192.636, 232.080
   671, out_stack[540], output, north, M5, 192.924, 232.080
   672, out_stack[541], output, north, M5, 193.212, 232.080
   673, out_stack[542], output, north, M5, 193.500, 232.080
   674, out_stack[543], output, north, M5, 193.788, 232.080
   675, out_stack[544], output, north, M5, 194.076, 232.080
   676, out_stack[545], output, north, M5, 194.364, 232.080
   677, out_stack[546], output, north, M5, 194.652, 232.080
   678, out_stack[547], output, north, M5, 194.892, 232.080
   679, out_stack[548], output, north, M5, 195.180, 232.080
   680, out_stack[549], output, north, M5, 195.468, 232.080
   681, out_stack[550], output, north, M5, 195.756, 232.080
   682, out_stack[551], output, north, M5, 196.044, 232.080
   683, out_stack[552], output, north, M5, 196.332, 232.080
   684, out_stack[553], output, north, M5, 196.620, 232.080
   685, out_stack[554], output, north, M5, 196.908, 232.080
   686, out_stack[555], output, north, M5, 197.196, 232.080
   687, out_stack[556], output, north, M5, 197.484, 232.080
   688, out_stack[557], output, north, M5, 197.724, 232.080
   689, out_stack[558], output, north, M5, 198.012, 232.080
   690, out_stack[559], output, north, M5, 198.300, 232.080
   691, out_stack[560], output, north, M5, 198.588, 232.080
   692, out_stack[561], output, north, M5, 198.876, 232.080
   693, out_stack[562], output, north, M5, 199.164, 232.080
   694, out_stack[563], output, north, M5, 199.452, 232.080
   695, out_stack[564], output, north, M5, 199.740, 232.080
   696, out_stack[565], output, north, M5, 200.028, 232.080
   697, out_stack[566], output, north, M5, 200.316, 232.080
   698, out_stack[567], output, north, M5, 200.556, 232.080
   699, out_stack[568], output, north, M5, 200.844, 232.080
   700, out_stack[569], output, north, M5, 201.132, 232.080
   701, out_stack[570], output, north, M5, 201.420, 232.080
   702, out_stack[571], output, north, M5, 201.708, 232.080
   703, out_stack[572], output, north, M5, 201.996, 232.080
   704, out_stack[573], output, north, M5, 202.284, 232.080
   705, out_stack[574], output, north, M5, 202.572, 232.080
   706, out_stack[575], output, north, M5, 202.860, 232.080
   707, out_stack[576], output, north, M5, 203.148, 232.080
   708, out_stack[577], output, north, M5, 203.388, 232.080
   709, out_stack[578], output, north, M5, 203.676, 232.080
   710, out_stack[579], output, north, M5, 203.964, 232.080
   711, out_stack[580], output, north, M5, 204.252, 232.080
   712, out_stack[581], output, north, M5, 204.540, 232.080
   713, out_stack[582], output, north, M5, 204.828, 232.080
   714, out_stack[583], output, north, M5, 205.116, 232.080
   715, out_stack[584], output, north, M5, 205.404, 232.080
   716, out_stack[585], output, north, M5, 205.692, 232.080
   717, out_stack[586], output, north, M5, 205.980, 232.080
   718, out_stack[587], output, north, M5, 206.220, 232.080
   719, out_stack[588], output, north, M5, 206.508, 232.080
   720, out_stack[589], output, north, M5, 206.796, 232.080
   721, out_stack[590], output, north, M5, 207.084, 232.080
   722, out_stack[591], output, north, M5, 207.372, 232.080
   723, out_stack[592], output, north, M5, 207.660, 232.080
   724, out_stack[593], output, north, M5, 207.948, 232.080
   725, out_stack[594], output, north, M5, 208.236, 232.080
   726, out_stack[595], output, north, M5, 208.524, 232.080
   727, out_stack[596], output, north, M5, 208.812, 232.080
   728, out_stack[597], output, north, M5, 209.052, 232.080
   729, out_stack[598], output, north, M5, 209.340, 232.080
   730, out_stack[599], output, north, M5, 209.628, 232.080
   731, out_stack[600], output, north, M5, 209.916, 232.080
   732, out_stack[601], output, north, M5, 210.204, 232.080
   733, out_stack[602], output, north, M5, 210.492, 232.080
   734, out_stack[603], output, north, M5, 210.780, 232.080
   735, out_stack[604], output, north, M5, 211.068, 232.080
   736, out_stack[605], output, north, M5, 211.356, 232.080
   737, out_stack[606], output, north, M5, 211.644, 232.080
   738, out_stack[607], output, north, M5, 211.884, 232.080
   739, out_stack[608], output, north, M5, 212.172, 232.080
   740, out_stack[609], output, north, M5, 212.460, 232.080
   741, out_stack[610], output, north, M5, 212.748, 232.080
   742, out_stack[611], output, north, M5, 213.036, 232.080
   743, out_stack[612], output, north, M5, 213.324, 232.080
   744, out_stack[613], output, north, M5, 213.612, 232.080
   745, out_stack[614], output, north, M5, 213.900, 232.080
   746, out_stack[615], output, north, M5, 214.188, 232.080
   747, out_stack[616], output, north, M5, 214.476, 232.080
   748, out_stack[617], output, north, M5, 214.716, 232.080
   749, out_stack[618], output, north, M5, 215.004, 232.080
   750, out_stack[619], output, north, M5, 215.292, 232.080
   751, out_stack[620], output, north, M5, 215.580, 232.080
   752, out_stack[621], output, north, M5, 215.868, 232.080
   753, out_stack[622], output, north, M5, 216.156, 232.080
   754, out_stack[623], output, north, M5, 216.444, 232.080
   755, out_stack[624], output, north, M5, 216.732, 232.080
   756, out_stack[625], output, north, M5, 217.020, 232.080
   757, out_stack[626], output, north, M5, 217.308, 232.080
   758, out_stack[627], output, north, M5, 217.548, 232.080
   759, out_stack[628], output, north, M5, 217.836, 232.080
   760, out_stack[629], output, north, M5, 218.124, 232.080
   761, out_stack[630], output, north, M5, 218.412, 232.080
   762, out_stack[631], output, north, M5, 218.700, 232.080
   763, out_stack[632], output, north, M5, 218.988, 232.080
   764, out_stack[633], output, north, M5, 219.276, 232.080
   765, out_stack[634], output, north, M5, 219.564, 232.080
   766, out_stack[635], output, north, M5, 219.852, 232.080
   767, out_stack[636], output, north, M5, 220.140, 232.080
   768, out_stack[637], output, north, M5, 220.380, 232.080
   769, out_stack[638], output, north, M5, 220.668, 232.080
   770, out_stack[639], output, north, M5, 220.956, 232.080
   771, out_stack[640], output, north, M5, 221.244, 232.080
   772, out_stack[641], output, north, M5, 221.532, 232.080
   773, out_stack[642], output, north, M5, 221.820, 232.080
   774, out_stack[643], output, north, M5, 222.108, 232.080
   775, out_stack[644], output, north, M5, 222.396, 232.080
   776, out_stack[645], output, north, M5, 222.684, 232.080
   777, out_stack[646], output, north, M5, 222.972, 232.080
   778, out_stack[647], output, north, M5, 223.212, 232.080
   779, out_stack[648], output, north, M5, 223.500, 232.080
   780, out_stack[649], output, north, M5, 223.788, 232.080
   781, out_stack[650], output, north, M5, 224.076, 232.080
   782, out_stack[651], output, north, M5, 224.364, 232.080
   783, out_stack[652], output, north, M5, 224.652, 232.080
   784, out_stack[653], output, north, M5, 224.940, 232.080
   785, out_stack[654], output, north, M5, 225.228, 232.080
   786, out_stack[655], output, north, M5, 225.516, 232.080
   787, out_stack[656], output, north, M5, 225.804, 232.080
   788, out_stack[657], output, north, M5, 226.044, 232.080
   789, out_stack[658], output, north, M5, 226.332, 232.080
   790, out_stack[659], output, north, M5, 226.620, 232.080
   791, out_stack[660], output, north, M5, 226.908, 232.080
   792, out_stack[661], output, north, M5, 227.196, 232.080
   793, out_stack[662], output, north, M5, 227.484, 232.080
   794, out_stack[663], output, north, M5, 227.772, 232.080
   795, out_stack[664], output, north, M5, 228.060, 232.080
   796, out_stack[665], output, north, M5, 228.348, 232.080
   797, out_stack[666], output, north, M5, 228.636, 232.080
   798, out_stack[667], output, north, M5, 228.876, 232.080
   799, out_stack[668], output, north, M5, 229.164, 232.080
   800, out_stack[669], output, north, M5, 229.452, 232.080
   801, out_stack[670], output, north, M5, 229.740, 232.080
   802, out_stack[671], output, north, M5, 230.028, 232.080
   803, out_stack[672], output, north, M5, 230.316, 232.080
   804, out_stack[673], output, north, M5, 230.604, 232.080
   805, out_stack[674], output, north, M5, 230.892, 232.080
   806, out_stack[675], output, north, M5, 231.180, 232.080
   807, out_stack[676], output, north, M5, 231.468, 232.080
   808, out_stack[677], output, north, M5, 231.708, 232.080
   809, out_stack[678], output, north, M5, 231.996, 232.080
   810, out_stack[679], output, north, M5, 232.284, 232.080
   811, out_stack[680], output, north, M5, 232.572, 232.080
   812, out_stack[681], output, north, M5, 232.860, 232.080
   813, out_stack[682], output, north, M5, 233.148, 232.080
   814, out_stack[683], output, north, M5, 233.436, 232.080
   815, out_stack[684], output, north, M5, 233.724, 232.080
   816, out_stack[685], output, north, M5, 234.012, 232.080
   817, out_stack[686], output, north, M5, 234.300, 232.080
   818, out_stack[687], output, north, M5, 234.540, 232.080
   819, out_stack[688], output, north, M5, 234.828, 232.080
   820, out_stack[689], output, north, M5, 235.116, 232.080
   821, out_stack[690], output, north, M5, 235.404, 232.080
   822, out_stack[691], output, north, M5, 235.692, 232.080
   823, out_stack[692], output, north, M5, 235.980, 232.080
   824, out_stack[693], output, north, M5, 236.268, 232.080
   825, out_stack[694], output, north, M5, 236.556, 232.080
   826, out_stack[695], output, north, M5, 236.844, 232.080
   827, out_stack[696], output, north, M5, 237.132, 232.080
   828, out_stack[697], output, north, M5, 237.372, 232.080
   829, out_stack[698], output, north, M5, 237.660, 232.080
   830, out_stack[699], output, north, M5, 237.948, 232.080
   831, out_stack[700], output, north, M5, 238.236, 232.080
   832, out_stack[701], output, north, M5, 238.524, 232.080
   833, out_stack[702], output, north, M5, 238.812, 232.080
   834, out_stack[703], output, north, M5, 239.100, 232.080
   835, out_stack[704], output, north, M5, 239.388, 232.080
   836, out_stack[705], output, north, M5, 239.676, 232.080
   837, out_stack[706], output, north, M5, 239.964, 232.080
   838, out_stack[707], output, north, M5, 240.204, 232.080
   839, out_stack[708], output, north, M5, 240.492, 232.080
   840, out_stack[709], output, north, M5, 240.780, 232.080
   841, out_stack[710], output, north, M5, 241.068, 232.080
   842, out_stack[711], output, north, M5, 241.356, 232.080
   843, out_stack[712], output, north, M5, 241.644, 232.080
   844, out_stack[713], output, north, M5, 241.932, 232.080
   845, out_stack[714], output, north, M5, 242.220, 232.080
   846, out_stack[715], output, north, M5, 242.508, 232.080
   847, out_stack[716], output, north, M5, 242.796, 232.080
   848, out_stack[717], output, north, M5, 243.036, 232.080
   849, out_stack[718], output, north, M5, 243.324, 232.080
   850, out_stack[719], output, north, M5, 243.612, 232.080
   851, out_stack[720], output, north, M5, 243.900, 232.080
   852, out_stack[721], output, north, M5, 244.188, 232.080
   853, out_stack[722], output, north, M5, 244.476, 232.080
   854, out_stack[723], output, north, M5, 244.764, 232.080
   855, out_stack[724], output, north, M5, 245.052, 232.080
   856, out_stack[725], output, north, M5, 245.340, 232.080
   857, out_stack[726], output, north, M5, 245.628, 232.080
   858, out_stack[727], output, north, M5, 245.916, 232.080
   859, out_stack[728], output, north, M5, 246.156, 232.080
   860, out_stack[729], output, north, M5, 246.444, 232.080
   861, out_stack[730], output, north, M5, 246.732, 232.080
   862, out_stack[731], output, north, M5, 247.020, 232.080
   863, out_stack[732], output, north, M5, 247.308, 232.080
   864, out_stack[733], output, north, M5, 247.596, 232.080
   865, out_stack[734], output, north, M5, 247.884, 232.080
   866, out_stack[735], output, north, M5, 248.172, 232.080
   867, out_stack[736], output, north, M5, 248.460, 232.080
   868, out_stack[737], output, north, M5, 248.748, 232.080
   869, out_stack[738], output, north, M5, 248.988, 232.080
   870, out_stack[739], output, north, M5, 249.276, 232.080
   871, out_stack[740], output, north, M5, 249.564, 232.080
   872, out_stack[741], output, north, M5, 249.852, 232.080
   873, out_stack[742], output, north, M5, 250.140, 232.080
   874, out_stack[743], output, north, M5, 250.428, 232.080
   875, out_stack[744], output, north, M5, 250.716, 232.080
   876, out_stack[745], output, north, M5, 251.004, 232.080
   877, out_stack[746], output, north, M5, 251.292, 232.080
   878, out_stack[747], output, north, M5, 251.580, 232.080
   879, out_stack[748], output, north, M5, 251.820, 232.080
   880, out_stack[749], output, north, M5, 252.108, 232.080
   881, out_stack[750], output, north, M5, 252.396, 232.080
   882, out_stack[751], output, north, M5, 252.684, 232.080
   883, out_stack[752], output, north, M5, 252.972, 232.080
   884, out_stack[753], output, north, M5, 253.260, 232.080
   885, out_stack[754], output, north, M5, 253.548, 232.080
   886, out_stack[755], output, north, M5, 253.836, 232.080
   887, out_stack[756], output, north, M5, 254.124, 232.080
   888, out_stack[757], output, north, M5, 254.412, 232.080
   889, out_stack[758], output, north, M5, 254.652, 232.080
   890, out_stack[759], output, north, M5, 254.940, 232.080
   891, out_stack[760], output, north, M5, 255.228, 232.080
   892, out_stack[761], output, north, M5, 255.516, 232.080
   893, out_stack[762], output, north, M5, 255.804, 232.080
   894, out_stack[763], output, north, M5, 256.092, 232.080
   895, out_stack[764], output, north, M5, 256.380, 232.080
   896, out_stack[765], output, north, M5, 256.668, 232.080
   897, out_stack[766], output, north, M5, 256.956, 232.080
   898, out_stack[767], output, north, M5, 257.244, 232.080
   899, out_stack[768], output, north, M5, 257.484, 232.080
   900, out_stack[769], output, north, M5, 257.772, 232.080
   901, out_stack[770], output, north, M5, 258.060, 232.080
   902, out_stack[771], output, north, M5, 258.348, 232.080
   903, out_stack[772], output, north, M5, 258.636, 232.080
   904, out_stack[773], output, north, M5, 258.924, 232.080
   905, out_stack[774], output, north, M5, 259.212, 232.080
   906, out_stack[775], output, north, M5, 259.500, 232.080
   907, out_stack[776], output, north, M5, 259.788, 232.080
   908, out_stack[777], output, north, M5, 260.076, 232.080
   909, out_stack[778], output, north, M5, 260.316, 232.080
   910, out_stack[779], output, north, M5, 260.604, 232.080
   911, out_stack[780], output, north, M5, 260.892, 232.080
   912, out_stack[781], output, north, M5, 261.180, 232.080
   913, out_stack[782], output, north, M5, 261.468, 232.080
   914, out_stack[783], output, north, M5, 261.756, 232.080
   915, out_stack[784], output, north, M5, 262.044, 232.080
   916, out_stack[785], output, north, M5, 262.332, 232.080
   917, out_stack[786], output, north, M5, 262.620, 232.080
   918, out_stack[787], output, north, M5, 262.908, 232.080
   919, out_stack[788], output, north, M5, 263.148, 232.080
   920, out_stack[789], output, north, M5, 263.436, 232.080
   921, out_stack[790], output, north, M5, 263.724, 232.080
   922, out_stack[791], output, north, M5, 264.012, 232.080
   923, out_stack[792], output, north, M5, 264.300, 232.080
   924, out_stack[793], output, north, M5, 264.588, 232.080
   925, out_stack[794], output, north, M5, 264.876, 232.080
   926, out_stack[795], output, north, M5, 265.164, 232.080
   927, out_stack[796], output, north, M5, 265.452, 232.080
   928, out_stack[797], output, north, M5, 265.740, 232.080
   929, out_stack[798], output, north, M5, 265.980, 232.080
   930, out_stack[799], output, north, M5, 266.268, 232.080
   931, out_stack[800], output, north, M5, 266.556, 232.080
   932, out_stack[801], output, north, M5, 266.844, 232.080
   933, out_stack[802], output, north, M5, 267.132, 232.080
   934, out_stack[803], output, north, M5, 267.420, 232.080
   935, out_stack[804], output, north, M5, 267.708, 232.080
   936, out_stack[805], output, north, M5, 267.996, 232.080
   937, out_stack[806], output, north, M5, 268.284, 232.080
   938, out_stack[807], output, north, M5, 268.572, 232.080
   939, out_stack[808], output, north, M5, 268.812, 232.080
   940, out_stack[809], output, north, M5, 269.100, 232.080
   941, out_stack[810], output, north, M5, 269.388, 232.080
   942, out_stack[811], output, north, M5, 269.676, 232.080
   943, out_stack[812], output, north, M5, 269.964, 232.080
   944, out_stack[813], output, north, M5, 270.252, 232.080
   945, out_stack[814], output, north, M5, 270.540, 232.080
   946, out_stack[815], output, north, M5, 270.828, 232.080
   947, out_stack[816], output, north, M5, 271.116, 232.080
   948, out_stack[817], output, north, M5, 271.404, 232.080
   949, out_stack[818], output, north, M5, 271.644, 232.080
   950, out_stack[819], output, north, M5, 271.932, 232.080
   951, out_stack[820], output, north, M5, 272.220, 232.080
   952, out_stack[821], output, north, M5, 272.508, 232.080
   953, out_stack[822], output, north, M5, 272.796, 232.080
   954, out_stack[823], output, north, M5, 273.084, 232.080
   955, out_stack[824], output, north, M5, 273.372, 232.080
   956, out_stack[825], output, north, M5, 273.660, 232.080
   957, out_stack[826], output, north, M5, 273.948, 232.080
   958, out_stack[827], output, north, M5, 274.236, 232.080
   959, out_stack[828], output, north, M5, 274.476, 232.080
   960, out_stack[829], output, north, M5, 274.764, 232.080
   961, out_stack[830], output, north, M5, 275.052, 232.080
   962, out_stack[831], output, north, M5, 275.340, 232.080
   963, out_stack[832], output, north, M5, 275.628, 232.080
   964, out_stack[833], output, north, M5, 275.916, 232.080
   965, out_stack[834], output, north, M5, 276.204, 232.080
   966, out_stack[835], output, north, M5, 276.492, 232.080
   967, out_stack[836], output, north, M5, 276.780, 232.080
   968, out_stack[837], output, north, M5, 277.068, 232.080
   969, out_stack[838], output, north, M5, 277.308, 232.080
   970, out_stack[839], output, north, M5, 277.596, 232.080
   971, out_stack[840], output, north, M5, 277.884, 232.080
   972, out_stack[841], output, north, M5, 278.172, 232.080
   973, out_stack[842], output, north, M5, 278.460, 232.080
   974, out_stack[843], output, north, M5, 278.748, 232.080
   975, out_stack[844], output, north, M5, 279.036, 232.080
   976, out_stack[845], output, north, M5, 279.324, 232.080
   977, out_stack[846], output, north, M5, 279.612, 232.080
   978, out_stack[847], output, north, M5, 279.900, 232.080
   979, out_stack[848], output, north, M5, 280.140, 232.080
   980, out_stack[849], output, north, M5, 280.428, 232.080
   981, out_stack[850], output, north, M5, 280.716, 232.080
   982, out_stack[851], output, north, M5, 281.004, 232.080
   983, out_stack[852], output, north, M5, 281.292, 232.080
   984, out_stack[853], output, north, M5, 281.580, 232.080
   985, out_stack[854], output, north, M5, 281.868, 232.080
   986, out_stack[855], output, north, M5, 282.156, 232.080
   987, out_stack[856], output, north, M5, 282.444, 232.080
   988, out_stack[857], output, north, M5, 282.732, 232.080
   989, out_stack[858], output, north, M5, 282.972, 232.080
   990, out_stack[859], output, north, M5, 283.260, 232.080
   991, out_stack[860], output, north, M5, 283.548, 232.080
   992, out_stack[861], output, north, M5, 283.836, 232.080
   993, out_stack[862], output, north, M5, 284.124, 232.080
   994, out_stack[863], output, north, M5, 284.412, 232.080
   995, out_stack[864], output, north, M5, 284.700, 232.080
   996, out_stack[865], output, north, M5, 284.988, 232.080
   997, out_stack[866], output, north, M5, 285.276, 232.080
   998, out_stack[867], output, north, M5, 285.564, 232.080
   999, out_stack[868], output, north, M5, 285.804, 232.080
   1000, out_stack[869], output, north, M5, 286.092, 232.080
   1001, out_stack[870], output, north, M5, 286.380, 232.080
   1002, out_stack[871], output, north, M5, 286.668, 232.080
   1003, out_stack[872], output, north, M5, 286.956, 232.080
   1004, out_stack[873], output, north, M5, 287.244, 232.080
   1005, out_stack[874], output, north, M5, 287.532, 232.080
   1006, out_stack[875], output, north, M5, 287.820, 232.080
   1007, out_stack[876], output, north, M5, 288.108, 232.080
   1008, out_stack[877], output, north, M5, 288.396, 232.080
   1009, out_stack[878], output, north, M5, 288.636, 232.080
   1010, out_stack[879], output, north, M5, 288.924, 232.080
   1011, out_stack[880], output, north, M5, 289.212, 232.080
   1012, out_stack[881], output, north, M5, 289.500, 232.080
   1013, out_stack[882], output, north, M5, 289.788, 232.080
   1014, out_stack[883], output, north, M5, 290.076, 232.080
   1015, out_stack[884], output, north, M5, 290.364, 232.080
   1016, out_stack[885], output, north, M5, 290.652, 232.080
   1017, out_stack[886], output, north, M5, 290.940, 232.080
   1018, out_stack[887], output, north, M5, 291.228, 232.080
   1019, out_stack[888], output, north, M5, 291.468, 232.080
   1020, out_stack[889], output, north, M5, 291.756, 232.080
   1021, out_stack[890], output, north, M5, 292.044, 232.080
   1022, out_stack[891], output, north, M5, 292.332, 232.080
   1023, out_stack[892], output, north, M5, 292.620, 232.080
   1024, out_stack[893], output, north, M5, 292.908, 232.080
   1025, out_stack[894], output, north, M5, 293.196, 232.080
   1026, out_stack[895], output, north, M5, 293.484, 232.080
   1027, out_stack[896], output, north, M5, 293.772, 232.080
   1028, out_stack[897], output, north, M5, 294.060, 232.080
   1029, out_stack[898], output, north, M5, 294.300, 232.080
   1030, out_stack[899], output, north, M5, 294.588, 232.080
   1031, out_stack[900], output, north, M5, 294.876, 232.080
   1032, out_stack[901], output, north, M5, 295.164, 232.080
   1033, out_stack[902], output, north, M5, 295.452, 232.080
   1034, out_stack[903], output, north, M5, 295.740, 232.080
   1035, out_stack[904], output, north, M5, 296.028, 232.080
   1036, out_stack[905], output, north, M5, 296.316, 232.080
   1037, out_stack[906], output, north, M5, 296.604, 232.080
   1038, out_stack[907], output, north, M5, 296.892, 232.080
   1039, out_stack[908], output, north, M5, 297.132, 232.080
   1040, out_stack[909], output, north, M5, 297.420, 232.080
   1041, out_stack[910], output, north, M5, 297.708, 232.080
   1042, out_stack[911], output, north, M5, 297.996, 232.080
   1043, out_stack[912], output, north, M5, 298.284, 232.080
   1044, out_stack[913], output, north, M5, 298.572, 232.080
   1045, out_stack[914], output, north, M5, 298.860, 232.080
   1046, out_stack[915], output, north, M5, 299.148, 232.080
   1047, out_stack[916], output, north, M5, 299.436, 232.080
   1048, out_stack[917], output, north, M5, 299.724, 232.080
   1049, out_stack[918], output, north, M5, 299.964, 232.080
   1050, out_stack[919], output, north, M5, 300.252, 232.080
   1051, out_stack[920], output, north, M5, 300.540, 232.080
   1052, out_stack[921], output, north, M5, 300.828, 232.080
   1053, out_stack[922], output, north, M5, 301.116, 232.080
   1054, out_stack[923], output, north, M5, 301.404, 232.080
   1055, out_stack[924], output, north, M5, 301.692, 232.080
   1056, out_stack[925], output, north, M5, 301.980, 232.080
   1057, out_stack[926], output, north, M5, 302.268, 232.080
   1058, out_stack[927], output, north, M5, 302.556, 232.080
   1059, out_stack[928], output, north, M5, 302.796, 232.080
   1060, out_stack[929], output, north, M5, 303.084, 232.080
   1061, out_stack[930], output, north, M5, 303.372, 232.080
   1062, out_stack[931], output, north, M5, 303.660, 232.080
   1063, out_stack[932], output, north, M5, 303.948, 232.080
   1064, out_stack[933], output, north, M5, 304.236, 232.080
   1065, out_stack[934], output, north, M5, 304.524, 232.080
   1066, out_stack[935], output, north, M5, 304.812, 232.080
   1067, out_stack[936], output, north, M5, 305.100, 232.080
   1068, out_stack[937], output, north, M5, 305.388, 232.080
   1069, out_stack[938], output, north, M5, 305.628, 232.080
   1070, out_stack[939], output, north, M5, 305.916, 232.080
   1071, out_stack[940], output, north, M5, 306.204, 232.080
   1072, out_stack[941], output, north, M5, 306.492, 232.080
   1073, out_stack[942], output, north, M5, 306.780, 232.080
   1074, out_stack[943], output, north, M5, 307.068, 232.080
   1075, out_stack[944], output, north, M5, 307.356, 232.080
   1076, out_stack[945], output, north, M5, 307.644, 232.080
   1077, out_stack[946], output, north, M5, 307.932, 232.080
   1078, out_stack[947], output, north, M5, 308.220, 232.080
   1079, out_stack[948], output, north, M5, 308.460, 232.080
   1080, out_stack[949], output, north, M5, 308.748, 232.080
   1081, out_stack[950], output, north, M5, 309.036, 232.080
   1082, out_stack[951], output, north, M5, 309.324, 232.080
   1083, out_stack[952], output, north, M5, 309.612, 232.080
   1084, out_stack[953], output, north, M5, 309.900, 232.080
   1085, out_stack[954], output, north, M5, 310.188, 232.080
   1086, out_stack[955], output, north, M5, 310.476, 232.080
   1087, out_stack[956], output, north, M5, 310.764, 232.080
   1088, out_stack[957], output, north, M5, 311.052, 232.080
   1089, out_stack[958], output, north, M5, 311.292, 232.080
   1090, out_stack[959], output, north, M5, 311.580, 232.080
   1091, out_stack[960], output, north, M5, 311.868, 232.080
   1092, out_stack[961], output, north, M5, 312.156, 232.080
   1093, out_stack[962], output, north, M5, 312.444, 232.080
   1094, out_stack[963], output, north, M5, 312.732, 232.080
   1095, out_stack[964], output, north, M5, 313.020, 232.080
   1096, out_stack[965], output, north, M5, 313.308, 232.080
   1097, out_stack[966], output, north, M5, 313.596, 232.080
   1098, out_stack[967], output, north, M5, 313.884, 232.080
   1099, out_stack[968], output, north, M5, 314.124, 232.080
   1100, out_stack[969], output, north, M5, 314.412, 232.080
   1101, out_stack[970], output, north, M5, 314.700, 232.080
   1102, out_stack[971], output, north, M5, 314.988, 232.080
   1103, out_stack[972], output, north, M5, 315.276, 232.080
   1104, out_stack[973], output, north, M5, 315.564, 232.080
   1105, out_stack[974], output, north, M5, 315.852, 232.080
   1106, out_stack[975], output, north, M5, 316.140, 232.080
   1107, out_stack[976], output, north, M5, 316.428, 232.080
   1108, out_stack[977], output, north, M5, 316.716, 232.080
   1109, out_stack[978], output, north, M5, 316.956, 232.080
   1110, out_stack[979], output, north, M5, 317.244, 232.080
   1111, out_stack[980], output, north, M5, 317.532, 232.080
   1112, out_stack[981], output, north, M5, 317.820, 232.080
   1113, out_stack[982], output, north, M5, 318.108, 232.080
   1114, out_stack[983], output, north, M5, 318.396, 232.080
   1115, out_stack[984], output, north, M5, 318.684, 232.080
   1116, out_stack[985], output, north, M5, 318.972, 232.080
   1117, out_stack[986], output, north, M5, 319.260, 232.080
   1118, out_stack[987], output, north, M5, 319.548, 232.080
   1119, out_stack[988], output, north, M5, 319.788, 232.080
   1120, out_stack[989], output, north, M5, 320.076, 232.080
   1121, out_stack[990], output, north, M5, 320.364, 232.080
   1122, out_stack[991], output, north, M5, 320.652, 232.080
   1123, out_stack[992], output, north, M5, 320.940, 232.080
   1124, out_stack[993], output, north, M5, 321.228, 232.080
   1125, out_stack[994], output, north, M5, 321.516, 232.080
   1126, out_stack[995], output, north, M5, 321.804, 232.080
   1127, out_stack[996], output, north, M5, 322.092, 232.080
   1128, out_stack[997], output, north, M5, 322.380, 232.080
   1129, out_stack[998], output, north, M5, 322.620, 232.080
   1130, out_stack[999], output, north, M5, 322.908, 232.080
   1131, out_stack[1000], output, north, M5, 323.196, 232.080
   1132, out_stack[1001], output, north, M5, 323.484, 232.080
   1133, out_stack[1002], output, north, M5, 323.772, 232.080
   1134, out_stack[1003], output, north, M5, 324.060, 232.080
   1135, out_stack[1004], output, north, M5, 324.348, 232.080
   1136, out_stack[1005], output, north, M5, 324.636, 232.080
   1137, out_stack[1006], output, north, M5, 324.924, 232.080
   1138, out_stack[1007], output, north, M5, 325.212, 232.080
   1139, out_stack[1008], output, north, M5, 325.452, 232.080
   1140, out_stack[1009], output, north, M5, 325.740, 232.080
   1141, out_stack[1010], output, north, M5, 326.028, 232.080
   1142, out_stack[1011], output, north, M5, 326.316, 232.080
   1143, out_stack[1012], output, north, M5, 326.604, 232.080
   1144, out_stack[1013], output, north, M5, 326.892, 232.080
   1145, out_stack[1014], output, north, M5, 327.180, 232.080
   1146, out_stack[1015], output, north, M5, 327.468, 232.080
   1147, out_stack[1016], output, north, M5, 327.756, 232.080
   1148, out_stack[1017], output, north, M5, 328.044, 232.080
   1149, out_stack[1018], output, north, M5, 328.284, 232.080
   1150, out_stack[1019], output, north, M5, 328.572, 232.080
   1151, out_stack[1020], output, north, M5, 328.860, 232.080
   1152, out_stack[1021], output, north, M5, 329.148, 232.080
   1153, out_stack[1022], output, north, M5, 329.436, 232.080
   1154, out_stack[1023], output, north, M5, 329.724, 232.080
   1155, out_desc[0], output, north, M5, 330.012, 232.080
   1156, out_desc[1], output, north, M5, 330.300, 232.080
   1157, out_desc[2], output, north, M5, 330.588, 232.080
   1158, out_desc[3], output, north, M5, 330.876, 232.080
   1159, out_desc[4], output, north, M5, 331.116, 232.080
   1160, out_desc[5], output, north, M5, 331.404, 232.080
   1161, out_desc[6], output, north, M5, 331.692, 232.080
   1162, out_desc[7], output, north, M5, 331.980, 232.080
   1163, out_desc[8], output, north, M5, 332.268, 232.080
   1164, out_desc[9], output, north, M5, 332.556, 232.080
   1165, out_desc[10], output, north, M5, 332.844, 232.080
   1166, out_desc[11], output, north, M5, 333.132, 232.080
   1167, out_desc[12], output, north, M5, 333.420, 232.080
   1168, out_desc[13], output, north, M5, 333.708, 232.080
   1169, out_desc[14], output, north, M5, 333.948, 232.080
   1170, out_desc[15], output, north, M5, 334.236, 232.080
   1171, out_desc[16], output, north, M5, 334.524, 232.080
   1172, out_desc[17], output, north, M5, 334.812, 232.080
   1173, out_desc[18], output, north, M5, 335.100, 232.080
   1174, out_desc[19], output, north, M5, 335.388, 232.080
   1175, out_desc[20], output, north, M5, 335.676, 232.080
   1176, out_desc[21], output, north, M5, 335.964, 232.080
   1177, out_desc[22], output, north, M5, 336.252, 232.080
   1178, out_desc[23], output, north, M5, 336.540, 232.080
   1179, out_desc[24], output, north, M5, 336.780, 232.080
   1180, out_desc[25], output, north, M5, 337.068, 232.080
   1181, out_desc[26], output, north, M5, 337.356, 232.080
   1182, out_desc[27], output, north, M5, 337.644, 232.080
   1183, out_desc[28], output, north, M5, 337.932, 232.080
   1184, out_desc[29], output, north, M5, 338.220, 232.080
   1185, out_desc[30], output, north, M5, 338.508, 232.080
   1186, out_desc[31], output, north, M5, 338.796, 232.080
   1187, out_desc[32], output, north, M5, 339.084, 232.080
   1188, out_desc[33], output, north, M5, 339.372, 232.080
   1189, out_desc[34], output, north, M5, 339.612, 232.080
   1190, out_desc[35], output, north, M5, 339.900, 232.080
   1191, out_desc[36], output, north, M5, 340.188, 232.080
   1192, out_desc[37], output, north, M5, 340.476, 232.080
   1193, out_desc[38], output, north, M5, 340.764, 232.080
   1194, out_desc[39], output, north, M5, 341.052, 232.080
   1195, out_desc[40], output, north, M5, 341.340, 232.080
   1196, out_desc[41], output, north, M5, 341.628, 232.080
   1197, out_desc[42], output, north, M5, 341.916, 232.080
   1198, out_desc[43], output, north, M5, 342.204, 232.080
   1199, out_desc[44], output, north, M5, 342.444, 232.080
   1200, out_desc[45], output, north, M5, 342.732, 232.080
   1201, out_desc[46], output, north, M5, 343.020, 232.080
   1202, out_desc[47], output, north, M5, 343.308, 232.080
   1203, out_desc[48], output, north, M5, 343.596, 232.080
   1204, out_desc[49], output, north, M5, 343.884, 232.080
   1205, out_desc[50], output, north, M5, 344.172, 232.080
   1206, out_desc[51], output, north, M5, 344.460, 232.080
   1207, out_desc[52], output, north, M5, 344.748, 232.080
   1208, out_desc[53], output, north, M5, 345.036, 232.080
   1209, out_desc[54], output, north, M5, 345.276, 232.080
   1210, out_desc[55], output, north, M5, 345.564, 232.080
   1211, out_desc[56], output, north, M5, 345.852, 232.080
   1212, out_desc[57], output, north, M5, 346.140, 232.080
   1213, out_desc[58], output, north, M5, 346.428, 232.080
   1214, out_desc[59], output, north, M5, 346.716, 232.080
   1215, out_desc[60], output, north, M5, 347.004, 232.080
   1216, out_desc[61], output, north, M5, 347.292, 232.080
   1217, out_desc[62], output, north, M5, 347.580, 232.080
   1218, out_desc[63], output, north, M5, 347.868, 232.080
   1219, out_desc[64], output, north, M5, 348.108, 232.080
   1220, out_desc[65], output, north, M5, 348.396, 232.080
   1221, out_desc[66], output, north, M5, 348.684, 232.080
   1222, out_desc[67], output, north, M5, 348.972, 232.080
   1223, out_desc[68], output, north, M5, 349.260, 232.080
   1224, out_desc[69], output, north, M5, 349.548, 232.080
   1225, out_desc[70], output, north, M5, 349.836, 232.080
   1226, out_desc[71], output, north, M5, 350.124, 232.080
   1227, out_desc[72], output, north, M5, 350.412, 232.080
   1228, out_desc[73], output, north, M5, 350.700, 232.080
   1229, out_desc[74], output, north, M5, 350.940, 232.080
   1230, out_desc[75], output, north, M5, 351.228, 232.080
   1231, out_desc[76], output, north, M5, 351.516, 232.080
   1232, out_desc[77], output, north, M5, 351.804, 232.080
   1233, out_desc[78], output, north, M5, 352.092, 232.080
   1234, out_desc[79], output, north, M5, 352.380, 232.080
   1235, out_desc[80], output, north, M5, 352.668, 232.080
   1236, out_desc[81], output, north, M5, 352.956, 232.080
   1237, out_desc[82], output, north, M5, 353.244, 232.080
   1238, out_desc[83], output, north, M5, 353.532, 232.080
   1239, out_desc[84], output, north, M5, 353.772, 232.080
   1240, out_desc[85], output, north, M5, 354.060, 232.080
   1241, out_desc[86], output, north, M5, 354.348, 232.080
   1242, out_desc[87], output, north, M5, 354.636, 232.080
   1243, out_desc[88], output, north, M5, 354.924, 232.080
   1244, out_desc[89], output, north, M5, 355.212, 232.080
   1245, out_desc[90], output, north, M5, 355.500, 232.080
   1246, out_desc[91], output, north, M5, 355.788, 232.080
   1247, out_desc[92], output, north, M5, 356.076, 232.080
   1248, out_desc[93], output, north, M5, 356.364, 232.080
   1249, out_desc[94], output, north, M5, 356.604, 232.080
   1250, out_desc[95], output, north, M5, 356.892, 232.080
   1251, out_desc[96], output, north, M5, 357.180, 232.080
   1252, out_desc[97], output, north, M5, 357.468, 232.080
   1253, out_desc[98], output, north, M5, 357.756, 232.080
   1254, out_desc[99], output, north, M5, 358.044, 232.080
   1255, out_desc[100], output, north, M5, 358.332, 232.080
   1256, out_desc[101], output, north, M5, 358.620, 232.080
   1257, out_desc[102], output, north, M5, 358.908, 232.080
   1258, out_desc[103], output, north, M5, 359.196, 232.080
   1259, out_desc[104], output, north, M5, 359.436, 232.080
   1260, out_desc[105], output, north, M5, 359.724, 232.080
   1261, out_desc[106], output, north, M5, 360.012, 232.080
   1262, out_desc[107], output, north, M5, 360.300, 232.080
   1263, out_desc[108], output, north, M5, 360.588, 232.080
   1264, out_desc[109], output, north, M5, 360.876, 232.080
   1265, out_desc[110], output, north, M5, 361.164, 232.080
   1266, out_desc[111], output, north, M5, 361.452, 232.080
   1267, out_desc[112], output, north, M5, 361.740, 232.080
   1268, out_desc[113], output, north, M5, 362.028, 232.080
   1269, out_desc[114], output, north, M5, 362.268, 232.080
   1270, out_desc[115], output, north, M5, 362.556, 232.080
   1271, out_desc[116], output, north, M5, 362.844, 232.080
   1272, out_desc[117], output, north, M5, 363.132, 232.080
   1273, out_desc[118], output, north, M5, 363.420, 232.080
   1274, out_desc[119], output, north, M5, 363.708, 232.080
   1275, out_desc[120], output, north, M5, 363.996, 232.080
   1276, out_desc[121], output, north, M5, 364.284, 232.080
   1277, out_desc[122], output, north, M5, 364.572, 232.080
   1278, out_desc[123], output, north, M5, 364.860, 232.080
   1279, out_desc[124], output, north, M5, 365.100, 232.080
   1280, out_desc[125], output, north, M5, 365.388, 232.080
   1281, out_desc[126], output, north, M5, 365.676, 232.080
   1282, out_desc[127], output, north, M5, 365.964, 232.080
   1283, out_valid, output, north, M5, 366.252, 232.080
   1284, out_ready, input, north, M5, 366.540, 232.080
   1285, clk, input, west, M4, 0.120, 208.764
   1286, rst, input, west, M4, 0.120, 208.380
   1287, ring_clk, input, west, M4, 0.120, 207.996
   1288, ring_rst, input, west, M4, 0.120, 207.612
   1289, ring_in_valid, input, west, M4, 0.120, 207.228
   1290, ring_in_data[0], input, west, M4, 0.120, 206.844
   1291, ring_in_data[1], input, west, M4, 0.120, 206.460
   1292, ring_in_data[2], input, west, M4, 0.120, 206.076
   1293, ring_in_data[3], input, west, M4, 0.120, 205.692
   1294, ring_in_data[4], input, west, M4, 0.120, 205.308
   1295, ring_in_data[5], input, west, M4, 0.120, 204.924
   1296, ring_in_data[6], input, west, M4, 0.120, 204.540
   1297, ring_in_data[7], input, west, M4, 0.120, 204.156
   1298, ring_in_data[8], input, west, M4, 0.120, 203.772
   1299, ring_in_data[9], input, west, M4, 0.120, 203.388
   1300, ring_in_data[10], input, west, M4, 0.120, 203.004
   1301, ring_in_data[11], input, west, M4, 0.120, 202.620
   1302, ring_in_data[12], input, west, M4, 0.120, 202.236
   1303, ring_in_data[13], input, west, M4, 0.120, 201.852
   1304, ring_in_data[14], input, west, M4, 0.120, 201.468
   1305, ring_in_data[15], input, west, M4, 0.120, 201.084
   1306, ring_in_data[16], input, west, M4, 0.120, 200.700
   1307, ring_in_data[17], input, west, M4, 0.120, 200.316
   1308, ring_in_data[18], input, west, M4, 0.120, 199.932
   1309, ring_in_data[19], input, west, M4, 0.120, 199.548
   1310, ring_in_data[20], input, west, M4, 0.120, 199.164
   1311, ring_in_data[21], input, west, M4, 0.120, 198.780
   1312, ring_in_data[22], input, west, M4, 0.120, 198.396
   1313, ring_in_data[23], input, west, M4, 0.120, 198.012
   1314, ring_in_data[24], input, west, M4, 0.120, 197.628
   1315, ring_in_data[25], input, west, M4, 0.120, 197.244
   1316, ring_in_data[26], input, west, M4, 0.120, 196.860
   1317, ring_in_data[27], input, west, M4, 0.120, 196.476
   1318, ring_in_data[28], input, west, M4, 0.120, 196.092
   1319, ring_in_data[29], input, west, M4, 0.120, 195.708
   1320, ring_in_data[30], input, west, M4, 0.120, 195.324
   1321, ring_in_data[31], input, west, M4, 0.120, 194.940
   1322, ring_out_valid, output, west, M4, 0.120, 194.556
   1323, ring_out_data[0], output, west, M4, 0.120, 194.172
   1324, ring_out_data[1], output, west, M4, 0.120, 193.788
   1325, ring_out_data[2], output, west, M4, 0.120, 193.404
   1326, ring_out_data[3], output, west, M4, 0.120, 193.020
   1327, ring_out_data[4], output, west, M4, 0.120, 192.636
   1328, ring_out_data[5], output, west, M4, 0.120, 192.252
   1329, ring_out_data[6], output, west, M4, 0.120, 191.868
   1330, ring_out_data[7], output, west, M4, 0.120, 191.484
   1331, ring_out_data[8], output, west, M4, 0.120, 191.100
   1332, ring_out_data[9], output, west, M4, 0.120, 190.716
   1333, ring_out_data[10], output, west, M4, 0.120, 190.332
   1334, ring_out_data[11], output, west, M4, 0.120, 189.948
   1335, ring_out_data[12], output, west, M4, 0.120, 189.564
   1336, ring_out_data[13], output, west, M4, 0.120, 189.180
   1337, ring_out_data[14], output, west, M4, 0.120, 188.796
   1338, ring_out_data[15], output, west, M4, 0.120, 188.412
   1339, ring_out_data[16], output, west, M4, 0.120, 188.028
   1340, ring_out_data[17], output, west, M4, 0.120, 187.644
   1341, ring_out_data[18], output, west, M4, 0.120, 187.260
   1342, ring_out_data[19], output, west, M4, 0.120, 186.876
   1343, ring_out_data[20], output, west, M4, 0.120, 186.492
   1344, ring_out_data[21], output, west, M4, 0.120, 186.108
   1345, ring_out_data[22], output, west, M4, 0.120, 185.724
   1346, ring_out_data[23], output, west, M4, 0.120, 185.340
   1347, ring_out_data[24], output, west, M4, 0.120, 184.956
   1348, ring_out_data[25], output, west, M4, 0.120, 184.572
   1349, ring_out_data[26], output, west, M4, 0.120, 184.188
   1350, ring_out_data[27], output, west, M4, 0.120, 183.804
   1351, ring_out_data[28], output, west, M4, 0.120, 183.420
   1352, ring_out_data[29], output, west, M4, 0.120, 183.036
   1353, ring_out_data[30], output, west, M4, 0.120, 182.652
   1354, ring_out_data[31], output, west, M4, 0.120, 182.268
   1355, ring_node_id[0], input, west, M4, 0.120, 181.884
   1356, ring_node_id[1], input, west, M4, 0.120, 181.500
   1357, scan_en, input, west, M4, 0.120, 181.116
   1358, scan_in[0], input, west, M4, 0.120, 180.732
   1359, scan_in[1], input, west, M4, 0.120, 180.348
   1360, scan_in[2], input, west, M4, 0.120, 179.964
   1361, scan_in[3], input, west, M4, 0.120, 179.580
   1362, scan_in[4], input, west, M4, 0.120, 179.196
   1363, scan_in[5], input, west, M4, 0.120, 178.812
   1364, scan_in[6], input, west, M4, 0.120, 178.428
   1365, scan_in[7], input, west, M4, 0.120, 178.044
   1366, scan_in[8], input, west, M4, 0.120, 177.660
   1367, scan_in[9], input, west, M4, 0.120, 177.276
   1368, scan_in[10], input, west, M4, 0.120, 176.892
   1369, scan_in[11], input, west, M4, 0.120, 176.508
   1370, scan_in[12], input, west, M4, 0.120, 176.124
   1371, scan_in[13], input, west, M4, 0.120, 175.740
   1372, scan_in[14], input, west, M4, 0.120, 175.356
   1373, scan_in[15], input, west, M4, 0.120, 174.972
   1374, scan_in[16], input, west, M4, 0.120, 174.588
   1375, scan_in[17], input, west, M4, 0.120, 174.204
   1376, scan_in[18], input, west, M4, 0.120, 173.820
   1377, scan_in[19], input, west, M4, 0.120, 173.436
   1378, scan_in[20], input, west, M4, 0.120, 173.052
   1379, scan_in[21], input, west, M4, 0.120, 172.668
   1380, scan_in[22], input, west, M4, 0.120, 172.284
   1381, scan_in[23], input, west, M4, 0.120, 171.900
   1382, scan_out[0], output, west, M4, 0.120, 171.516
   1383, scan_out[1], output, west, M4, 0.120, 171.132
   1384, scan_out[2], output, west, M4, 0.120, 170.748
   1385, scan_out[3], output, west, M4, 0.120, 170.364
   1386, scan_out[4], output, west, M4, 0.120, 169.980
   1387, scan_out[5], output, west, M4, 0.120, 169.596
   1388, scan_out[6], output, west, M4, 0.120, 169.212
   1389, scan_out[7], output, west, M4, 0.120, 168.828
   1390, scan_out[8], output, west, M4, 0.120, 168.444
   1391, scan_out[9], output, west, M4, 0.120, 168.060
   1392, scan_out[10], output, west, M4, 0.120, 167.676
   1393, scan_out[11], output, west, M4, 0.120, 167.292
   1394, scan_out[12], output, west, M4, 0.120, 166.908
   1395, scan_out[13], output, west, M4, 0.120, 166.524
   1396, scan_out[14], output, west, M4, 0.120, 166.140
   1397, scan_out[15], output, west, M4, 0.120, 165.756
   1398, scan_out[16], output, west, M4, 0.120, 165.372
   1399, scan_out[17], output, west, M4, 0.120, 164.988
   1400, scan_out[18], output, west, M4, 0.120, 164.604
   1401, scan_out[19], output, west, M4, 0.120, 164.220
   1402, scan_out[20], output, west, M4, 0.120, 163.836
   1403, scan_out[21], output, west, M4, 0.120, 163.452
   1404, scan_out[22], output, west, M4, 0.120, 163.068
   1405, scan_out[23], output, west, M4, 0.120, 162.684
