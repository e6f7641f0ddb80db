.. Written by scripts/pin_order.tcl from the final routed database (make handoff). Do not edit.

Pin order
=========

The table lists every signal pin of lamoni_encap as placed in the routed database: the north
edge from west to east, which is the order of the parser's and deparser's pins, then the west
edge from north to south. Positions are pin centres in micrometres from the block's lower-left
corner. The same table is handed off as ``lamoni_encap_pins.csv``.

.. csv-table::
   :header: "Order", "Pin", "Direction", "Edge", "Layer", "X (um)", "Y (um)"

   1, in_valid, input, north, M5, 3.180, 231.810
   2, in_ready, output, north, M5, 3.468, 231.810
   3, in_desc[0], input, north, M5, 3.756, 231.810
   4, in_desc[1], input, north, M5, 4.044, 231.810
   5, in_desc[2], input, north, M5, 4.332, 231.810
   6, in_desc[3], input, north, M5, 4.620, 231.810
   7, in_desc[4], input, north, M5, 4.860, 231.810
   8, in_desc[5], input, north, M5, 5.148, 231.810
   9, in_desc[6], input, north, M5, 5.436, 231.810
   10, in_desc[7], input, north, M5, 5.724, 231.810
   11, in_desc[8], input, north, M5, 6.012, 231.810
   12, in_desc[9], input, north, M5, 6.300, 231.810
   13, in_desc[10], input, north, M5, 6.588, 231.810
   14, in_desc[11], input, north, M5, 6.876, 231.810
   15, in_desc[12], input, north, M5, 7.164, 231.810
   16, in_desc[13], input, north, M5, 7.452, 231.810
   17, in_desc[14], input, north, M5, 7.692, 231.810
   18, in_desc[15], input, north, M5, 7.980, 231.810
   19, in_desc[16], input, north, M5, 8.268, 231.810
   20, in_desc[17], input, north, M5, 8.556, 231.810
   21, in_desc[18], input, north, M5, 8.844, 231.810
   22, in_desc[19], input, north, M5, 9.132, 231.810
   23, in_desc[20], input, north, M5, 9.420, 231.810
   24, in_desc[21], input, north, M5, 9.708, 231.810
   25, in_desc[22], input, north, M5, 9.996, 231.810
   26, in_desc[23], input, north, M5, 10.284, 231.810
   27, in_desc[24], input, north, M5, 10.524, 231.810
   28, in_desc[25], input, north, M5, 10.812, 231.810
   29, in_desc[26], input, north, M5, 11.100, 231.810
   30, in_desc[27], input, north, M5, 11.388, 231.810
   31, in_desc[28], input, north, M5, 11.676, 231.810
   32, in_desc[29], input, north, M5, 11.964, 231.810
   33, in_desc[30], input, north, M5, 12.252, 231.810
   34, in_desc[31], input, north, M5, 12.540, 231.810
   35, in_desc[32], input, north, M5, 12.828, 231.810
   36, in_desc[33], input, north, M5, 13.116, 231.810
   37, in_desc[34], input, north, M5, 13.356, 231.810
   38, in_desc[35], input, north, M5, 13.644, 231.810
   39, in_desc[36], input, north, M5, 13.932, 231.810
   40, in_desc[37], input, north, M5, 14.220, 231.810
   41, in_desc[38], input, north, M5, 14.508, 231.810
   42, in_desc[39], input, north, M5, 14.796, 231.810
   43, in_desc[40], input, north, M5, 15.084, 231.810
   44, in_desc[41], input, north, M5, 15.372, 231.810
   45, in_desc[42], input, north, M5, 15.660, 231.810
   46, in_desc[43], input, north, M5, 15.948, 231.810
   47, in_desc[44], input, north, M5, 16.188, 231.810
   48, in_desc[45], input, north, M5, 16.476, 231.810
   49, in_desc[46], input, north, M5, 16.764, 231.810
   50, in_desc[47], input, north, M5, 17.052, 231.810
   51, in_desc[48], input, north, M5, 17.340, 231.810
   52, in_desc[49], input, north, M5, 17.628, 231.810
   53, in_desc[50], input, north, M5, 17.916, 231.810
   54, in_desc[51], input, north, M5, 18.204, 231.810
   55, in_desc[52], input, north, M5, 18.492, 231.810
   56, in_desc[53], input, north, M5, 18.780, 231.810
   57, in_desc[54], input, north, M5, 19.020, 231.810
   58, in_desc[55], input, north, M5, 19.308, 231.810
   59, in_desc[56], input, north, M5, 19.596, 231.810
   60, in_desc[57], input, north, M5, 19.884, 231.810
   61, in_desc[58], input, north, M5, 20.172, 231.810
   62, in_desc[59], input, north, M5, 20.460, 231.810
   63, in_desc[60], input, north, M5, 20.748, 231.810
   64, in_desc[61], input, north, M5, 21.036, 231.810
   65, in_desc[62], input, north, M5, 21.324, 231.810
   66, in_desc[63], input, north, M5, 21.612, 231.810
   67, in_desc[64], input, north, M5, 21.852, 231.810
   68, in_desc[65], input, north, M5, 22.140, 231.810
   69, in_desc[66], input, north, M5, 22.428, 231.810
   70, in_desc[67], input, north, M5, 22.716, 231.810
   71, in_desc[68], input, north, M5, 23.004, 231.810
   72, in_desc[69], input, north, M5, 23.292, 231.810
   73, in_desc[70], input, north, M5, 23.580, 231.810
   74, in_desc[71], input, north, M5, 23.868, 231.810
   75, in_desc[72], input, north, M5, 24.156, 231.810
   76, in_desc[73], input, north, M5, 24.444, 231.810
   77, in_desc[74], input, north, M5, 24.684, 231.810
   78, in_desc[75], input, north, M5, 24.972, 231.810
   79, in_desc[76], input, north, M5, 25.260, 231.810
   80, in_desc[77], input, north, M5, 25.548, 231.810
   81, in_desc[78], input, north, M5, 25.836, 231.810
   82, in_desc[79], input, north, M5, 26.124, 231.810
   83, in_desc[80], input, north, M5, 26.412, 231.810
   84, in_desc[81], input, north, M5, 26.700, 231.810
   85, in_desc[82], input, north, M5, 26.988, 231.810
   86, in_desc[83], input, north, M5, 27.276, 231.810
   87, in_desc[84], input, north, M5, 27.516, 231.810
   88, in_desc[85], input, north, M5, 27.804, 231.810
   89, in_desc[86], input, north, M5, 28.092, 231.810
   90, in_desc[87], input, north, M5, 28.380, 231.810
   91, in_desc[88], input, north, M5, 28.668, 231.810
   92, in_desc[89], input, north, M5, 28.956, 231.810
   93, in_desc[90], input, north, M5, 29.244, 231.810
   94, in_desc[91], input, north, M5, 29.532, 231.810
   95, in_desc[92], input, north, M5, 29.820, 231.810
   96, in_desc[93], input, north, M5, 30.108, 231.810
   97, in_desc[94], input, north, M5, 30.348, 231.810
   98, in_desc[95], input, north, M5, 30.636, 231.810
   99, in_desc[96], input, north, M5, 30.924, 231.810
   100, in_desc[97], input, north, M5, 31.212, 231.810
   101, in_desc[98], input, north, M5, 31.500, 231.810
   102, in_desc[99], input, north, M5, 31.788, 231.810
   103, in_desc[100], input, north, M5, 32.076, 231.810
   104, in_desc[101], input, north, M5, 32.364, 231.810
   105, in_desc[102], input, north, M5, 32.652, 231.810
   106, in_desc[103], input, north, M5, 32.940, 231.810
   107, in_desc[104], input, north, M5, 33.180, 231.810
   108, in_desc[105], input, north, M5, 33.468, 231.810
   109, in_desc[106], input, north, M5, 33.756, 231.810
   110, in_desc[107], input, north, M5, 34.044, 231.810
   111, in_desc[108], input, north, M5, 34.332, 231.810
   112, in_desc[109], input, north, M5, 34.620, 231.810
   113, in_desc[110], input, north, M5, 34.908, 231.810
   114, in_desc[111], input, north, M5, 35.196, 231.810
   115, in_desc[112], input, north, M5, 35.484, 231.810
   116, in_desc[113], input, north, M5, 35.772, 231.810
   117, in_desc[114], input, north, M5, 36.012, 231.810
   118, in_desc[115], input, north, M5, 36.300, 231.810
   119, in_desc[116], input, north, M5, 36.588, 231.810
   120, in_desc[117], input, north, M5, 36.876, 231.810
   121, in_desc[118], input, north, M5, 37.164, 231.810
   122, in_desc[119], input, north, M5, 37.452, 231.810
   123, in_desc[120], input, north, M5, 37.740, 231.810
   124, in_desc[121], input, north, M5, 38.028, 231.810
   125, in_desc[122], input, north, M5, 38.316, 231.810
   126, in_desc[123], input, north, M5, 38.604, 231.810
   127, in_desc[124], input, north, M5, 38.844, 231.810
   128, in_desc[125], input, north, M5, 39.132, 231.810
   129, in_desc[126], input, north, M5, 39.420, 231.810
   130, in_desc[127], input, north, M5, 39.708, 231.810
   131, out_stack[0], output, north, M5, 39.996, 231.810
   132, out_stack[1], output, north, M5, 40.284, 231.810
   133, out_stack[2], output, north, M5, 40.572, 231.810
   134, out_stack[3], output, north, M5, 40.860, 231.810
   135, out_stack[4], output, north, M5, 41.148, 231.810
   136, out_stack[5], output, north, M5, 41.436, 231.810
   137, out_stack[6], output, north, M5, 41.676, 231.810
   138, out_stack[7], output, north, M5, 41.964, 231.810
   139, out_stack[8], output, north, M5, 42.252, 231.810
   140, out_stack[9], output, north, M5, 42.540, 231.810
   141, out_stack[10], output, north, M5, 42.828, 231.810
   142, out_stack[11], output, north, M5, 43.116, 231.810
   143, out_stack[12], output, north, M5, 43.404, 231.810
   144, out_stack[13], output, north, M5, 43.692, 231.810
   145, out_stack[14], output, north, M5, 43.980, 231.810
   146, out_stack[15], output, north, M5, 44.268, 231.810
   147, out_stack[16], output, north, M5, 44.508, 231.810
   148, out_stack[17], output, north, M5, 44.796, 231.810
   149, out_stack[18], output, north, M5, 45.084, 231.810
   150, out_stack[19], output, north, M5, 45.372, 231.810
   151, out_stack[20], output, north, M5, 45.660, 231.810
   152, out_stack[21], output, north, M5, 45.948, 231.810
   153, out_stack[22], output, north, M5, 46.236, 231.810
   154, out_stack[23], output, north, M5, 46.524, 231.810
   155, out_stack[24], output, north, M5, 46.812, 231.810
   156, out_stack[25], output, north, M5, 47.100, 231.810
   157, out_stack[26], output, north, M5, 47.340, 231.810
   158, out_stack[27], output, north, M5, 47.628, 231.810
   159, out_stack[28], output, north, M5, 47.916, 231.810
   160, out_stack[29], output, north, M5, 48.204, 231.810
   161, out_stack[30], output, north, M5, 48.492, 231.810
   162, out_stack[31], output, north, M5, 48.780, 231.810
   163, out_stack[32], output, north, M5, 49.068, 231.810
   164, out_stack[33], output, north, M5, 49.356, 231.810
   165, out_stack[34], output, north, M5, 49.644, 231.810
   166, out_stack[35], output, north, M5, 49.932, 231.810
   167, out_stack[36], output, north, M5, 50.172, 231.810
   168, out_stack[37], output, north, M5, 50.460, 231.810
   169, out_stack[38], output, north, M5, 50.748, 231.810
   170, out_stack[39], output, north, M5, 51.036, 231.810
   171, out_stack[40], output, north, M5, 51.324, 231.810
   172, out_stack[41], output, north, M5, 51.612, 231.810
   173, out_stack[42], output, north, M5, 51.900, 231.810
   174, out_stack[43], output, north, M5, 52.188, 231.810
   175, out_stack[44], output, north, M5, 52.476, 231.810
   176, out_stack[45], output, north, M5, 52.764, 231.810
   177, out_stack[46], output, north, M5, 53.004, 231.810
   178, out_stack[47], output, north, M5, 53.292, 231.810
   179, out_stack[48], output, north, M5, 53.580, 231.810
   180, out_stack[49], output, north, M5, 53.868, 231.810
   181, out_stack[50], output, north, M5, 54.156, 231.810
   182, out_stack[51], output, north, M5, 54.444, 231.810
   183, out_stack[52], output, north, M5, 54.732, 231.810
   184, out_stack[53], output, north, M5, 55.020, 231.810
   185, out_stack[54], output, north, M5, 55.308, 231.810
   186, out_stack[55], output, north, M5, 55.596, 231.810
   187, out_stack[56], output, north, M5, 55.836, 231.810
   188, out_stack[57], output, north, M5, 56.124, 231.810
   189, out_stack[58], output, north, M5, 56.412, 231.810
   190, out_stack[59], output, north, M5, 56.700, 231.810
   191, out_stack[60], output, north, M5, 56.988, 231.810
   192, out_stack[61], output, north, M5, 57.276, 231.810
   193, out_stack[62], output, north, M5, 57.564, 231.810
   194, out_stack[63], output, north, M5, 57.852, 231.810
   195, out_stack[64], output, north, M5, 58.140, 231.810
   196, out_stack[65], output, north, M5, 58.428, 231.810
   197, out_stack[66], output, north, M5, 58.668, 231.810
   198, out_stack[67], output, north, M5, 58.956, 231.810
   199, out_stack[68], output, north, M5, 59.244, 231.810
   200, out_stack[69], output, north, M5, 59.532, 231.810
   201, out_stack[70], output, north, M5, 59.820, 231.810
   202, out_stack[71], output, north, M5, 60.108, 231.810
   203, out_stack[72], output, north, M5, 60.396, 231.810
   204, out_stack[73], output, north, M5, 60.684, 231.810
   205, out_stack[74], output, north, M5, 60.972, 231.810
   206, out_stack[75], output, north, M5, 61.260, 231.810
   207, out_stack[76], output, north, M5, 61.500, 231.810
   208, out_stack[77], output, north, M5, 61.788, 231.810
   209, out_stack[78], output, north, M5, 62.076, 231.810
   210, out_stack[79], output, north, M5, 62.364, 231.810
   211, out_stack[80], output, north, M5, 62.652, 231.810
   212, out_stack[81], output, north, M5, 62.940, 231.810
   213, out_stack[82], output, north, M5, 63.228, 231.810
   214, out_stack[83], output, north, M5, 63.516, 231.810
   215, out_stack[84], output, north, M5, 63.804, 231.810
   216, out_stack[85], output, north, M5, 64.092, 231.810
   217, out_stack[86], output, north, M5, 64.332, 231.810
   218, out_stack[87], output, north, M5, 64.620, 231.810
   219, out_stack[88], output, north, M5, 64.908, 231.810
   220, out_stack[89], output, north, M5, 65.196, 231.810
   221, out_stack[90], output, north, M5, 65.484, 231.810
   222, out_stack[91], output, north, M5, 65.772, 231.810
   223, out_stack[92], output, north, M5, 66.060, 231.810
   224, out_stack[93], output, north, M5, 66.348, 231.810
   225, out_stack[94], output, north, M5, 66.636, 231.810
   226, out_stack[95], output, north, M5, 66.924, 231.810
   227, out_stack[96], output, north, M5, 67.164, 231.810
   228, out_stack[97], output, north, M5, 67.452, 231.810
   229, out_stack[98], output, north, M5, 67.740, 231.810
   230, out_stack[99], output, north, M5, 68.028, 231.810
   231, out_stack[100], output, north, M5, 68.316, 231.810
   232, out_stack[101], output, north, M5, 68.604, 231.810
   233, out_stack[102], output, north, M5, 68.892, 231.810
   234, out_stack[103], output, north, M5, 69.180, 231.810
   235, out_stack[104], output, north, M5, 69.468, 231.810
   236, out_stack[105], output, north, M5, 69.756, 231.810
   237, out_stack[106], output, north, M5, 69.996, 231.810
   238, out_stack[107], output, north, M5, 70.284, 231.810
   239, out_stack[108], output, north, M5, 70.572, 231.810
   240, out_stack[109], output, north, M5, 70.860, 231.810
   241, out_stack[110], output, north, M5, 71.148, 231.810
   242, out_stack[111], output, north, M5, 71.436, 231.810
   243, out_stack[112], output, north, M5, 71.724, 231.810
   244, out_stack[113], output, north, M5, 72.012, 231.810
   245, out_stack[114], output, north, M5, 72.300, 231.810
   246, out_stack[115], output, north, M5, 72.588, 231.810
   247, out_stack[116], output, north, M5, 72.828, 231.810
   248, out_stack[117], output, north, M5, 73.116, 231.810
   249, out_stack[118], output, north, M5, 73.404, 231.810
   250, out_stack[119], output, north, M5, 73.692, 231.810
   251, out_stack[120], output, north, M5, 73.980, 231.810
   252, out_stack[121], output, north, M5, 74.268, 231.810
   253, out_stack[122], output, north, M5, 74.556, 231.810
   254, out_stack[123], output, north, M5, 74.844, 231.810
   255, out_stack[124], output, north, M5, 75.132, 231.810
   256, out_stack[125], output, north, M5, 75.420, 231.810
   257, out_stack[126], output, north, M5, 75.660, 231.810
   258, out_stack[127], output, north, M5, 75.948, 231.810
   259, out_stack[128], output, north, M5, 76.236, 231.810
   260, out_stack[129], output, north, M5, 76.524, 231.810
   261, out_stack[130], output, north, M5, 76.812, 231.810
   262, out_stack[131], output, north, M5, 77.100, 231.810
   263, out_stack[132], output, north, M5, 77.388, 231.810
   264, out_stack[133], output, north, M5, 77.676, 231.810
   265, out_stack[134], output, north, M5, 77.964, 231.810
   266, out_stack[135], output, north, M5, 78.252, 231.810
   267, out_stack[136], output, north, M5, 78.492, 231.810
   268, out_stack[137], output, north, M5, 78.780, 231.810
   269, out_stack[138], output, north, M5, 79.068, 231.810
   270, out_stack[139], output, north, M5, 79.356, 231.810
   271, out_stack[140], output, north, M5, 79.644, 231.810
   272, out_stack[141], output, north, M5, 79.932, 231.810
   273, out_stack[142], output, north, M5, 80.220, 231.810
   274, out_stack[143], output, north, M5, 80.508, 231.810
   275, out_stack[144], output, north, M5, 80.796, 231.810
   276, out_stack[145], output, north, M5, 81.084, 231.810
   277, out_stack[146], output, north, M5, 81.324, 231.810
   278, out_stack[147], output, north, M5, 81.612, 231.810
   279, out_stack[148], output, north, M5, 81.900, 231.810
   280, out_stack[149], output, north, M5, 82.188, 231.810
   281, out_stack[150], output, north, M5, 82.476, 231.810
   282, out_stack[151], output, north, M5, 82.764, 231.810
   283, out_stack[152], output, north, M5, 83.052, 231.810
   284, out_stack[153], output, north, M5, 83.340, 231.810
   285, out_stack[154], output, north, M5, 83.628, 231.810
   286, out_stack[155], output, north, M5, 83.916, 231.810
   287, out_stack[156], output, north, M5, 84.156, 231.810
   288, out_stack[157], output, north, M5, 84.444, 231.810
   289, out_stack[158], output, north, M5, 84.732, 231.810
   290, out_stack[159], output, north, M5, 85.020, 231.810
   291, out_stack[160], output, north, M5, 85.308, 231.810
   292, out_stack[161], output, north, M5, 85.596, 231.810
   293, out_stack[162], output, north, M5, 85.884, 231.810
   294, out_stack[163], output, north, M5, 86.172, 231.810
   295, out_stack[164], output, north, M5, 86.460, 231.810
   296, out_stack[165], output, north, M5, 86.748, 231.810
   297, out_stack[166], output, north, M5, 86.988, 231.810
   298, out_stack[167], output, north, M5, 87.276, 231.810
   299, out_stack[168], output, north, M5, 87.564, 231.810
   300, out_stack[169], output, north, M5, 87.852, 231.810
   301, out_stack[170], output, north, M5, 88.140, 231.810
   302, out_stack[171], output, north, M5, 88.428, 231.810
   303, out_stack[172], output, north, M5, 88.716, 231.810
   304, out_stack[173], output, north, M5, 89.004, 231.810
   305, out_stack[174], output, north, M5, 89.292, 231.810
   306, out_stack[175], output, north, M5, 89.580, 231.810
   307, out_stack[176], output, north, M5, 89.820, 231.810
   308, out_stack[177], output, north, M5, 90.108, 231.810
   309, out_stack[178], output, north, M5, 90.396, 231.810
   310, out_stack[179], output, north, M5, 90.684, 231.810
   311, out_stack[180], output, north, M5, 90.972, 231.810
   312, out_stack[181], output, north, M5, 91.260, 231.810
   313, out_stack[182], output, north, M5, 91.548, 231.810
   314, out_stack[183], output, north, M5, 91.836, 231.810
   315, out_stack[184], output, north, M5, 92.124, 231.810
   316, out_stack[185], output, north, M5, 92.412, 231.810
   317, out_stack[186], output, north, M5, 92.652, 231.810
   318, out_stack[187], output, north, M5, 92.940, 231.810
   319, out_stack[188], output, north, M5, 93.228, 231.810
   320, out_stack[189], output, north, M5, 93.516, 231.810
   321, out_stack[190], output, north, M5, 93.804, 231.810
   322, out_stack[191], output, north, M5, 94.092, 231.810
   323, out_stack[192], output, north, M5, 94.380, 231.810
   324, out_stack[193], output, north, M5, 94.668, 231.810
   325, out_stack[194], output, north, M5, 94.956, 231.810
   326, out_stack[195], output, north, M5, 95.244, 231.810
   327, out_stack[196], output, north, M5, 95.484, 231.810
   328, out_stack[197], output, north, M5, 95.772, 231.810
   329, out_stack[198], output, north, M5, 96.060, 231.810
   330, out_stack[199], output, north, M5, 96.348, 231.810
   331, out_stack[200], output, north, M5, 96.636, 231.810
   332, out_stack[201], output, north, M5, 96.924, 231.810
   333, out_stack[202], output, north, M5, 97.212, 231.810
   334, out_stack[203], output, north, M5, 97.500, 231.810
   335, out_stack[204], output, north, M5, 97.788, 231.810
   336, out_stack[205], output, north, M5, 98.076, 231.810
   337, out_stack[206], output, north, M5, 98.316, 231.810
   338, out_stack[207], output, north, M5, 98.604, 231.810
   339, out_stack[208], output, north, M5, 98.892, 231.810
   340, out_stack[209], output, north, M5, 99.180, 231.810
   341, out_stack[210], output, north, M5, 99.468, 231.810
   342, out_stack[211], output, north, M5, 99.756, 231.810
   343, out_stack[212], output, north, M5, 100.044, 231.810
   344, out_stack[213], output, north, M5, 100.332, 231.810
   345, out_stack[214], output, north, M5, 100.620, 231.810
   346, out_stack[215], output, north, M5, 100.908, 231.810
   347, out_stack[216], output, north, M5, 101.148, 231.810
   348, out_stack[217], output, north, M5, 101.436, 231.810
   349, out_stack[218], output, north, M5, 101.724, 231.810
   350, out_stack[219], output, north, M5, 102.012, 231.810
   351, out_stack[220], output, north, M5, 102.300, 231.810
   352, out_stack[221], output, north, M5, 102.588, 231.810
   353, out_stack[222], output, north, M5, 102.876, 231.810
   354, out_stack[223], output, north, M5, 103.164, 231.810
   355, out_stack[224], output, north, M5, 103.452, 231.810
   356, out_stack[225], output, north, M5, 103.740, 231.810
   357, out_stack[226], output, north, M5, 103.980, 231.810
   358, out_stack[227], output, north, M5, 104.268, 231.810
   359, out_stack[228], output, north, M5, 104.556, 231.810
   360, out_stack[229], output, north, M5, 104.844, 231.810
   361, out_stack[230], output, north, M5, 105.132, 231.810
   362, out_stack[231], output, north, M5, 105.420, 231.810
   363, out_stack[232], output, north, M5, 105.708, 231.810
   364, out_stack[233], output, north, M5, 105.996, 231.810
   365, out_stack[234], output, north, M5, 106.284, 231.810
   366, out_stack[235], output, north, M5, 106.572, 231.810
   367, out_stack[236], output, north, M5, 106.812, 231.810
   368, out_stack[237], output, north, M5, 107.100, 231.810
   369, out_stack[238], output, north, M5, 107.388, 231.810
   370, out_stack[239], output, north, M5, 107.676, 231.810
   371, out_stack[240], output, north, M5, 107.964, 231.810
   372, out_stack[241], output, north, M5, 108.252, 231.810
   373, out_stack[242], output, north, M5, 108.540, 231.810
   374, out_stack[243], output, north, M5, 108.828, 231.810
   375, out_stack[244], output, north, M5, 109.116, 231.810
   376, out_stack[245], output, north, M5, 109.404, 231.810
   377, out_stack[246], output, north, M5, 109.644, 231.810
   378, out_stack[247], output, north, M5, 109.932, 231.810
   379, out_stack[248], output, north, M5, 110.220, 231.810
   380, out_stack[249], output, north, M5, 110.508, 231.810
   381, out_stack[250], output, north, M5, 110.796, 231.810
   382, out_stack[251], output, north, M5, 111.084, 231.810
   383, out_stack[252], output, north, M5, 111.372, 231.810
   384, out_stack[253], output, north, M5, 111.660, 231.810
   385, out_stack[254], output, north, M5, 111.948, 231.810
   386, out_stack[255], output, north, M5, 112.236, 231.810
   387, out_stack[256], output, north, M5, 112.476, 231.810
   388, out_stack[257], output, north, M5, 112.764, 231.810
   389, out_stack[258], output, north, M5, 113.052, 231.810
   390, out_stack[259], output, north, M5, 113.340, 231.810
   391, out_stack[260], output, north, M5, 113.628, 231.810
   392, out_stack[261], output, north, M5, 113.916, 231.810
   393, out_stack[262], output, north, M5, 114.204, 231.810
   394, out_stack[263], output, north, M5, 114.492, 231.810
   395, out_stack[264], output, north, M5, 114.780, 231.810
   396, out_stack[265], output, north, M5, 115.068, 231.810
   397, out_stack[266], output, north, M5, 115.308, 231.810
   398, out_stack[267], output, north, M5, 115.596, 231.810
   399, out_stack[268], output, north, M5, 115.884, 231.810
   400, out_stack[269], output, north, M5, 116.172, 231.810
   401, out_stack[270], output, north, M5, 116.460, 231.810
   402, out_stack[271], output, north, M5, 116.748, 231.810
   403, out_stack[272], output, north, M5, 117.036, 231.810
   404, out_stack[273], output, north, M5, 117.324, 231.810
   405, out_stack[274], output, north, M5, 117.612, 231.810
   406, out_stack[275], output, north, M5, 117.900, 231.810
   407, out_stack[276], output, north, M5, 118.140, 231.810
   408, out_stack[277], output, north, M5, 118.428, 231.810
   409, out_stack[278], output, north, M5, 118.716, 231.810
   410, out_stack[279], output, north, M5, 119.004, 231.810
   411, out_stack[280], output, north, M5, 119.292, 231.810
   412, out_stack[281], output, north, M5, 119.580, 231.810
   413, out_stack[282], output, north, M5, 119.868, 231.810
   414, out_stack[283], output, north, M5, 120.156, 231.810
   415, out_stack[284], output, north, M5, 120.444, 231.810
   416, out_stack[285], output, north, M5, 120.732, 231.810
   417, out_stack[286], output, north, M5, 120.972, 231.810
   418, out_stack[287], output, north, M5, 121.260, 231.810
   419, out_stack[288], output, north, M5, 121.548, 231.810
   420, out_stack[289], output, north, M5, 121.836, 231.810
   421, out_stack[290], output, north, M5, 122.124, 231.810
   422, out_stack[291], output, north, M5, 122.412, 231.810
   423, out_stack[292], output, north, M5, 122.700, 231.810
   424, out_stack[293], output, north, M5, 122.988, 231.810
   425, out_stack[294], output, north, M5, 123.276, 231.810
   426, out_stack[295], output, north, M5, 123.564, 231.810
   427, out_stack[296], output, north, M5, 123.804, 231.810
   428, out_stack[297], output, north, M5, 124.092, 231.810
   429, out_stack[298], output, north, M5, 124.380, 231.810
   430, out_stack[299], output, north, M5, 124.668, 231.810
   431, out_stack[300], output, north, M5, 124.956, 231.810
   432, out_stack[301], output, north, M5, 125.244, 231.810
   433, out_stack[302], output, north, M5, 125.532, 231.810
   434, out_stack[303], output, north, M5, 125.820, 231.810
   435, out_stack[304], output, north, M5, 126.108, 231.810
   436, out_stack[305], output, north, M5, 126.396, 231.810
   437, out_stack[306], output, north, M5, 126.684, 231.810
   438, out_stack[307], output, north, M5, 126.924, 231.810
   439, out_stack[308], output, north, M5, 127.212, 231.810
   440, out_stack[309], output, north, M5, 127.500, 231.810
   441, out_stack[310], output, north, M5, 127.788, 231.810
   442, out_stack[311], output, north, M5, 128.076, 231.810
   443, out_stack[312], output, north, M5, 128.364, 231.810
   444, out_stack[313], output, north, M5, 128.652, 231.810
   445, out_stack[314], output, north, M5, 128.940, 231.810
   446, out_stack[315], output, north, M5, 129.228, 231.810
   447, out_stack[316], output, north, M5, 129.516, 231.810
   448, out_stack[317], output, north, M5, 129.756, 231.810
   449, out_stack[318], output, north, M5, 130.044, 231.810
   450, out_stack[319], output, north, M5, 130.332, 231.810
   451, out_stack[320], output, north, M5, 130.620, 231.810
   452, out_stack[321], output, north, M5, 130.908, 231.810
   453, out_stack[322], output, north, M5, 131.196, 231.810
   454, out_stack[323], output, north, M5, 131.484, 231.810
   455, out_stack[324], output, north, M5, 131.772, 231.810
   456, out_stack[325], output, north, M5, 132.060, 231.810
   457, out_stack[326], output, north, M5, 132.348, 231.810
   458, out_stack[327], output, north, M5, 132.588, 231.810
   459, out_stack[328], output, north, M5, 132.876, 231.810
   460, out_stack[329], output, north, M5, 133.164, 231.810
   461, out_stack[330], output, north, M5, 133.452, 231.810
   462, out_stack[331], output, north, M5, 133.740, 231.810
   463, out_stack[332], output, north, M5, 134.028, 231.810
   464, out_stack[333], output, north, M5, 134.316, 231.810
   465, out_stack[334], output, north, M5, 134.604, 231.810
   466, out_stack[335], output, north, M5, 134.892, 231.810
   467, out_stack[336], output, north, M5, 135.180, 231.810
   468, out_stack[337], output, north, M5, 135.420, 231.810
   469, out_stack[338], output, north, M5, 135.708, 231.810
   470, out_stack[339], output, north, M5, 135.996, 231.810
   471, out_stack[340], output, north, M5, 136.284, 231.810
   472, out_stack[341], output, north, M5, 136.572, 231.810
   473, out_stack[342], output, north, M5, 136.860, 231.810
   474, out_stack[343], output, north, M5, 137.148, 231.810
   475, out_stack[344], output, north, M5, 137.436, 231.810
   476, out_stack[345], output, north, M5, 137.724, 231.810
   477, out_stack[346], output, north, M5, 138.012, 231.810
   478, out_stack[347], output, north, M5, 138.252, 231.810
   479, out_stack[348], output, north, M5, 138.540, 231.810
   480, out_stack[349], output, north, M5, 138.828, 231.810
   481, out_stack[350], output, north, M5, 139.116, 231.810
   482, out_stack[351], output, north, M5, 139.404, 231.810
   483, out_stack[352], output, north, M5, 139.692, 231.810
   484, out_stack[353], output, north, M5, 139.980, 231.810
   485, out_stack[354], output, north, M5, 140.268, 231.810
   486, out_stack[355], output, north, M5, 140.556, 231.810
   487, out_stack[356], output, north, M5, 140.844, 231.810
   488, out_stack[357], output, north, M5, 141.084, 231.810
   489, out_stack[358], output, north, M5, 141.372, 231.810
   490, out_stack[359], output, north, M5, 141.660, 231.810
   491, out_stack[360], output, north, M5, 141.948, 231.810
   492, out_stack[361], output, north, M5, 142.236, 231.810
   493, out_stack[362], output, north, M5, 142.524, 231.810
   494, out_stack[363], output, north, M5, 142.812, 231.810
   495, out_stack[364], output, north, M5, 143.100, 231.810
   496, out_stack[365], output, north, M5, 143.388, 231.810
   497, out_stack[366], output, north, M5, 143.676, 231.810
   498, out_stack[367], output, north, M5, 143.916, 231.810
   499, out_stack[368], output, north, M5, 144.204, 231.810
   500, out_stack[369], output, north, M5, 144.492, 231.810
   501, out_stack[370], output, north, M5, 144.780, 231.810
   502, out_stack[371], output, north, M5, 145.068, 231.810
   503, out_stack[372], output, north, M5, 145.356, 231.810
   504, out_stack[373], output, north, M5, 145.644, 231.810
   505, out_stack[374], output, north, M5, 145.932, 231.810
   506, out_stack[375], output, north, M5, 146.220, 231.810
   507, out_stack[376], output, north, M5, 146.508, 231.810
   508, out_stack[377], output, north, M5, 146.748, 231.810
   509, out_stack[378], output, north, M5, 147.036, 231.810
   510, out_stack[379], output, north, M5, 147.324, 231.810
   511, out_stack[380], output, north, M5, 147.612, 231.810
   512, out_stack[381], output, north, M5, 147.900, 231.810
   513, out_stack[382], output, north, M5, 148.188, 231.810
   514, out_stack[383], output, north, M5, 148.476, 231.810
   515, out_stack[384], output, north, M5, 148.764, 231.810
   516, out_stack[385], output, north, M5, 149.052, 231.810
   517, out_stack[386], output, north, M5, 149.340, 231.810
   518, out_stack[387], output, north, M5, 149.580, 231.810
   519, out_stack[388], output, north, M5, 149.868, 231.810
   520, out_stack[389], output, north, M5, 150.156, 231.810
   521, out_stack[390], output, north, M5, 150.444, 231.810
   522, out_stack[391], output, north, M5, 150.732, 231.810
   523, out_stack[392], output, north, M5, 151.020, 231.810
   524, out_stack[393], output, north, M5, 151.308, 231.810
   525, out_stack[394], output, north, M5, 151.596, 231.810
   526, out_stack[395], output, north, M5, 151.884, 231.810
   527, out_stack[396], output, north, M5, 152.172, 231.810
   528, out_stack[397], output, north, M5, 152.412, 231.810
   529, out_stack[398], output, north, M5, 152.700, 231.810
   530, out_stack[399], output, north, M5, 152.988, 231.810
   531, out_stack[400], output, north, M5, 153.276, 231.810
   532, out_stack[401], output, north, M5, 153.564, 231.810
   533, out_stack[402], output, north, M5, 153.852, 231.810
   534, out_stack[403], output, north, M5, 154.140, 231.810
   535, out_stack[404], output, north, M5, 154.428, 231.810
   536, out_stack[405], output, north, M5, 154.716, 231.810
   537, out_stack[406], output, north, M5, 155.004, 231.810
   538, out_stack[407], output, north, M5, 155.244, 231.810
   539, out_stack[408], output, north, M5, 155.532, 231.810
   540, out_stack[409], output, north, M5, 155.820, 231.810
   541, out_stack[410], output, north, M5, 156.108, 231.810
   542, out_stack[411], output, north, M5, 156.396, 231.810
   543, out_stack[412], output, north, M5, 156.684, 231.810
   544, out_stack[413], output, north, M5, 156.972, 231.810
   545, out_stack[414], output, north, M5, 157.260, 231.810
   546, out_stack[415], output, north, M5, 157.548, 231.810
   547, out_stack[416], output, north, M5, 157.836, 231.810
   548, out_stack[417], output, north, M5, 158.076, 231.810
   549, out_stack[418], output, north, M5, 158.364, 231.810
   550, out_stack[419], output, north, M5, 158.652, 231.810
   551, out_stack[420], output, north, M5, 158.940, 231.810
   552, out_stack[421], output, north, M5, 159.228, 231.810
   553, out_stack[422], output, north, M5, 159.516, 231.810
   554, out_stack[423], output, north, M5, 159.804, 231.810
   555, out_stack[424], output, north, M5, 160.092, 231.810
   556, out_stack[425], output, north, M5, 160.380, 231.810
   557, out_stack[426], output, north, M5, 160.668, 231.810
   558, out_stack[427], output, north, M5, 160.908, 231.810
   559, out_stack[428], output, north, M5, 161.196, 231.810
   560, out_stack[429], output, north, M5, 161.484, 231.810
   561, out_stack[430], output, north, M5, 161.772, 231.810
   562, out_stack[431], output, north, M5, 162.060, 231.810
   563, out_stack[432], output, north, M5, 162.348, 231.810
   564, out_stack[433], output, north, M5, 162.636, 231.810
   565, out_stack[434], output, north, M5, 162.924, 231.810
   566, out_stack[435], output, north, M5, 163.212, 231.810
   567, out_stack[436], output, north, M5, 163.500, 231.810
   568, out_stack[437], output, north, M5, 163.740, 231.810
   569, out_stack[438], output, north, M5, 164.028, 231.810
   570, out_stack[439], output, north, M5, 164.316, 231.810
   571, out_stack[440], output, north, M5, 164.604, 231.810
   572, out_stack[441], output, north, M5, 164.892, 231.810
   573, out_stack[442], output, north, M5, 165.180, 231.810
   574, out_stack[443], output, north, M5, 165.468, 231.810
   575, out_stack[444], output, north, M5, 165.756, 231.810
   576, out_stack[445], output, north, M5, 166.044, 231.810
   577, out_stack[446], output, north, M5, 166.332, 231.810
   578, out_stack[447], output, north, M5, 166.572, 231.810
   579, out_stack[448], output, north, M5, 166.860, 231.810
   580, out_stack[449], output, north, M5, 167.148, 231.810
   581, out_stack[450], output, north, M5, 167.436, 231.810
   582, out_stack[451], output, north, M5, 167.724, 231.810
   583, out_stack[452], output, north, M5, 168.012, 231.810
   584, out_stack[453], output, north, M5, 168.300, 231.810
   585, out_stack[454], output, north, M5, 168.588, 231.810
   586, out_stack[455], output, north, M5, 168.876, 231.810
   587, out_stack[456], output, north, M5, 169.164, 231.810
   588, out_stack[457], output, north, M5, 169.404, 231.810
   589, out_stack[458], output, north, M5, 169.692, 231.810
   590, out_stack[459], output, north, M5, 169.980, 231.810
   591, out_stack[460], output, north, M5, 170.268, 231.810
   592, out_stack[461], output, north, M5, 170.556, 231.810
   593, out_stack[462], output, north, M5, 170.844, 231.810
   594, out_stack[463], output, north, M5, 171.132, 231.810
   595, out_stack[464], output, north, M5, 171.420, 231.810
   596, out_stack[465], output, north, M5, 171.708, 231.810
   597, out_stack[466], output, north, M5, 171.996, 231.810
   598, out_stack[467], output, north, M5, 172.236, 231.810
   599, out_stack[468], output, north, M5, 172.524, 231.810
   600, out_stack[469], output, north, M5, 172.812, 231.810
   601, out_stack[470], output, north, M5, 173.100, 231.810
   602, out_stack[471], output, north, M5, 173.388, 231.810
   603, out_stack[472], output, north, M5, 173.676, 231.810
   604, out_stack[473], output, north, M5, 173.964, 231.810
   605, out_stack[474], output, north, M5, 174.252, 231.810
   606, out_stack[475], output, north, M5, 174.540, 231.810
   607, out_stack[476], output, north, M5, 174.828, 231.810
   608, out_stack[477], output, north, M5, 175.068, 231.810
   609, out_stack[478], output, north, M5, 175.356, 231.810
   610, out_stack[479], output, north, M5, 175.644, 231.810
   611, out_stack[480], output, north, M5, 175.932, 231.810
   612, out_stack[481], output, north, M5, 176.220, 231.810
   613, out_stack[482], output, north, M5, 176.508, 231.810
   614, out_stack[483], output, north, M5, 176.796, 231.810
   615, out_stack[484], output, north, M5, 177.084, 231.810
   616, out_stack[485], output, north, M5, 177.372, 231.810
   617, out_stack[486], output, north, M5, 177.660, 231.810
   618, out_stack[487], output, north, M5, 177.900, 231.810
   619, out_stack[488], output, north, M5, 178.188, 231.810
   620, out_stack[489], output, north, M5, 178.476, 231.810
   621, out_stack[490], output, north, M5, 178.764, 231.810
   622, out_stack[491], output, north, M5, 179.052, 231.810
   623, out_stack[492], output, north, M5, 179.340, 231.810
   624, out_stack[493], output, north, M5, 179.628, 231.810
   625, out_stack[494], output, north, M5, 179.916, 231.810
   626, out_stack[495], output, north, M5, 180.204, 231.810
   627, out_stack[496], output, north, M5, 180.492, 231.810
   628, out_stack[497], output, north, M5, 180.732, 231.810
   629, out_stack[498], output, north, M5, 181.020, 231.810
   630, out_stack[499], output, north, M5, 181.308, 231.810
   631, out_stack[500], output, north, M5, 181.596, 231.810
   632, out_stack[501], output, north, M5, 181.884, 231.810
   633, out_stack[502], output, north, M5, 182.172, 231.810
   634, out_stack[503], output, north, M5, 182.460, 231.810
   635, out_stack[504], output, north, M5, 182.748, 231.810
   636, out_stack[505], output, north, M5, 183.036, 231.810
   637, out_stack[506], output, north, M5, 183.324, 231.810
   638, out_stack[507], output, north, M5, 183.564, 231.810
   639, out_stack[508], output, north, M5, 183.852, 231.810
   640, out_stack[509], output, north, M5, 184.140, 231.810
   641, out_stack[510], output, north, M5, 184.428, 231.810
   642, out_stack[511], output, north, M5, 184.716, 231.810
   643, out_stack[512], output, north, M5, 185.004, 231.810
   644, out_stack[513], output, north, M5, 185.292, 231.810
   645, out_stack[514], output, north, M5, 185.580, 231.810
   646, out_stack[515], output, north, M5, 185.868, 231.810
   647, out_stack[516], output, north, M5, 186.156, 231.810
   648, out_stack[517], output, north, M5, 186.396, 231.810
   649, out_stack[518], output, north, M5, 186.684, 231.810
   650, out_stack[519], output, north, M5, 186.972, 231.810
   651, out_stack[520], output, north, M5, 187.260, 231.810
   652, out_stack[521], output, north, M5, 187.548, 231.810
   653, out_stack[522], output, north, M5, 187.836, 231.810
   654, out_stack[523], output, north, M5, 188.124, 231.810
   655, out_stack[524], output, north, M5, 188.412, 231.810
   656, out_stack[525], output, north, M5, 188.700, 231.810
   657, out_stack[526], output, north, M5, 188.988, 231.810
   658, out_stack[527], output, north, M5, 189.228, 231.810
   659, out_stack[528], output, north, M5, 189.516, 231.810
   660, out_stack[529], output, north, M5, 189.804, 231.810
   661, out_stack[530], output, north, M5, 190.092, 231.810
   662, out_stack[531], output, north, M5, 190.380, 231.810
   663, out_stack[532], output, north, M5, 190.668, 231.810
   664, out_stack[533], output, north, M5, 190.956, 231.810
   665, out_stack[534], output, north, M5, 191.244, 231.810
   666, out_stack[535], output, north, M5, 191.532, 231.810
   667, out_stack[536], output, north, M5, 191.820, 231.810
   668, out_stack[537], output, north, M5, 192.060, 231.810
   669, out_stack[538], output, north, M5, 192.348, 231.810
   670, out_stack[539], output, north, M5, 192.636, 231.810
   671, out_stack[540], output, north, M5, 192.924, 231.810
   672, out_stack[541], output, north, M5, 193.212, 231.810
   673, out_stack[542], output, north, M5, 193.500, 231.810
   674, out_stack[543], output, north, M5, 193.788, 231.810
   675, out_stack[544], output, north, M5, 194.076, 231.810
   676, out_stack[545], output, north, M5, 194.364, 231.810
   677, out_stack[546], output, north, M5, 194.652, 231.810
   678, out_stack[547], output, north, M5, 194.892, 231.810
   679, out_stack[548], output, north, M5, 195.180, 231.810
   680, out_stack[549], output, north, M5, 195.468, 231.810
   681, out_stack[550], output, north, M5, 195.756, 231.810
   682, out_stack[551], output, north, M5, 196.044, 231.810
   683, out_stack[552], output, north, M5, 196.332, 231.810
   684, out_stack[553], output, north, M5, 196.620, 231.810
   685, out_stack[554], output, north, M5, 196.908, 231.810
   686, out_stack[555], output, north, M5, 197.196, 231.810
   687, out_stack[556], output, north, M5, 197.484, 231.810
   688, out_stack[557], output, north, M5, 197.724, 231.810
   689, out_stack[558], output, north, M5, 198.012, 231.810
   690, out_stack[559], output, north, M5, 198.300, 231.810
   691, out_stack[560], output, north, M5, 198.588, 231.810
   692, out_stack[561], output, north, M5, 198.876, 231.810
   693, out_stack[562], output, north, M5, 199.164, 231.810
   694, out_stack[563], output, north, M5, 199.452, 231.810
   695, out_stack[564], output, north, M5, 199.740, 231.810
   696, out_stack[565], output, north, M5, 200.028, 231.810
   697, out_stack[566], output, north, M5, 200.316, 231.810
   698, out_stack[567], output, north, M5, 200.556, 231.810
   699, out_stack[568], output, north, M5, 200.844, 231.810
   700, out_stack[569], output, north, M5, 201.132, 231.810
   701, out_stack[570], output, north, M5, 201.420, 231.810
   702, out_stack[571], output, north, M5, 201.708, 231.810
   703, out_stack[572], output, north, M5, 201.996, 231.810
   704, out_stack[573], output, north, M5, 202.284, 231.810
   705, out_stack[574], output, north, M5, 202.572, 231.810
   706, out_stack[575], output, north, M5, 202.860, 231.810
   707, out_stack[576], output, north, M5, 203.148, 231.810
   708, out_stack[577], output, north, M5, 203.388, 231.810
   709, out_stack[578], output, north, M5, 203.676, 231.810
   710, out_stack[579], output, north, M5, 203.964, 231.810
   711, out_stack[580], output, north, M5, 204.252, 231.810
   712, out_stack[581], output, north, M5, 204.540, 231.810
   713, out_stack[582], output, north, M5, 204.828, 231.810
   714, out_stack[583], output, north, M5, 205.116, 231.810
   715, out_stack[584], output, north, M5, 205.404, 231.810
   716, out_stack[585], output, north, M5, 205.692, 231.810
   717, out_stack[586], output, north, M5, 205.980, 231.810
   718, out_stack[587], output, north, M5, 206.220, 231.810
   719, out_stack[588], output, north, M5, 206.508, 231.810
   720, out_stack[589], output, north, M5, 206.796, 231.810
   721, out_stack[590], output, north, M5, 207.084, 231.810
   722, out_stack[591], output, north, M5, 207.372, 231.810
   723, out_stack[592], output, north, M5, 207.660, 231.810
   724, out_stack[593], output, north, M5, 207.948, 231.810
   725, out_stack[594], output, north, M5, 208.236, 231.810
   726, out_stack[595], output, north, M5, 208.524, 231.810
   727, out_stack[596], output, north, M5, 208.812, 231.810
   728, out_stack[597], output, north, M5, 209.052, 231.810
   729, out_stack[598], output, north, M5, 209.340, 231.810
   730, out_stack[599], output, north, M5, 209.628, 231.810
   731, out_stack[600], output, north, M5, 209.916, 231.810
   732, out_stack[601], output, north, M5, 210.204, 231.810
   733, out_stack[602], output, north, M5, 210.492, 231.810
   734, out_stack[603], output, north, M5, 210.780, 231.810
   735, out_stack[604], output, north, M5, 211.068, 231.810
   736, out_stack[605], output, north, M5, 211.356, 231.810
   737, out_stack[606], output, north, M5, 211.644, 231.810
   738, out_stack[607], output, north, M5, 211.884, 231.810
   739, out_stack[608], output, north, M5, 212.172, 231.810
   740, out_stack[609], output, north, M5, 212.460, 231.810
   741, out_stack[610], output, north, M5, 212.748, 231.810
   742, out_stack[611], output, north, M5, 213.036, 231.810
   743, out_stack[612], output, north, M5, 213.324, 231.810
   744, out_stack[613], output, north, M5, 213.612, 231.810
   745, out_stack[614], output, north, M5, 213.900, 231.810
   746, out_stack[615], output, north, M5, 214.188, 231.810
   747, out_stack[616], output, north, M5, 214.476, 231.810
   748, out_stack[617], output, north, M5, 214.716, 231.810
   749, out_stack[618], output, north, M5, 215.004, 231.810
   750, out_stack[619], output, north, M5, 215.292, 231.810
   751, out_stack[620], output, north, M5, 215.580, 231.810
   752, out_stack[621], output, north, M5, 215.868, 231.810
   753, out_stack[622], output, north, M5, 216.156, 231.810
   754, out_stack[623], output, north, M5, 216.444, 231.810
   755, out_stack[624], output, north, M5, 216.732, 231.810
   756, out_stack[625], output, north, M5, 217.020, 231.810
   757, out_stack[626], output, north, M5, 217.308, 231.810
   758, out_stack[627], output, north, M5, 217.548, 231.810
   759, out_stack[628], output, north, M5, 217.836, 231.810
   760, out_stack[629], output, north, M5, 218.124, 231.810
   761, out_stack[630], output, north, M5, 218.412, 231.810
   762, out_stack[631], output, north, M5, 218.700, 231.810
   763, out_stack[632], output, north, M5, 218.988, 231.810
   764, out_stack[633], output, north, M5, 219.276, 231.810
   765, out_stack[634], output, north, M5, 219.564, 231.810
   766, out_stack[635], output, north, M5, 219.852, 231.810
   767, out_stack[636], output, north, M5, 220.140, 231.810
   768, out_stack[637], output, north, M5, 220.380, 231.810
   769, out_stack[638], output, north, M5, 220.668, 231.810
   770, out_stack[639], output, north, M5, 220.956, 231.810
   771, out_stack[640], output, north, M5, 221.244, 231.810
   772, out_stack[641], output, north, M5, 221.532, 231.810
   773, out_stack[642], output, north, M5, 221.820, 231.810
   774, out_stack[643], output, north, M5, 222.108, 231.810
   775, out_stack[644], output, north, M5, 222.396, 231.810
   776, out_stack[645], output, north, M5, 222.684, 231.810
   777, out_stack[646], output, north, M5, 222.972, 231.810
   778, out_stack[647], output, north, M5, 223.212, 231.810
   779, out_stack[648], output, north, M5, 223.500, 231.810
   780, out_stack[649], output, north, M5, 223.788, 231.810
   781, out_stack[650], output, north, M5, 224.076, 231.810
   782, out_stack[651], output, north, M5, 224.364, 231.810
   783, out_stack[652], output, north, M5, 224.652, 231.810
   784, out_stack[653], output, north, M5, 224.940, 231.810
   785, out_stack[654], output, north, M5, 225.228, 231.810
   786, out_stack[655], output, north, M5, 225.516, 231.810
   787, out_stack[656], output, north, M5, 225.804, 231.810
   788, out_stack[657], output, north, M5, 226.044, 231.810
   789, out_stack[658], output, north, M5, 226.332, 231.810
   790, out_stack[659], output, north, M5, 226.620, 231.810
   791, out_stack[660], output, north, M5, 226.908, 231.810
   792, out_stack[661], output, north, M5, 227.196, 231.810
   793, out_stack[662], output, north, M5, 227.484, 231.810
   794, out_stack[663], output, north, M5, 227.772, 231.810
   795, out_stack[664], output, north, M5, 228.060, 231.810
   796, out_stack[665], output, north, M5, 228.348, 231.810
   797, out_stack[666], output, north, M5, 228.636, 231.810
   798, out_stack[667], output, north, M5, 228.876, 231.810
   799, out_stack[668], output, north, M5, 229.164, 231.810
   800, out_stack[669], output, north, M5, 229.452, 231.810
   801, out_stack[670], output, north, M5, 229.740, 231.810
   802, out_stack[671], output, north, M5, 230.028, 231.810
   803, out_stack[672], output, north, M5, 230.316, 231.810
   804, out_stack[673], output, north, M5, 230.604, 231.810
   805, out_stack[674], output, north, M5, 230.892, 231.810
   806, out_stack[675], output, north, M5, 231.180, 231.810
   807, out_stack[676], output, north, M5, 231.468, 231.810
   808, out_stack[677], output, north, M5, 231.708, 231.810
   809, out_stack[678], output, north, M5, 231.996, 231.810
   810, out_stack[679], output, north, M5, 232.284, 231.810
   811, out_stack[680], output, north, M5, 232.572, 231.810
   812, out_stack[681], output, north, M5, 232.860, 231.810
   813, out_stack[682], output, north, M5, 233.148, 231.810
   814, out_stack[683], output, north, M5, 233.436, 231.810
   815, out_stack[684], output, north, M5, 233.724, 231.810
   816, out_stack[685], output, north, M5, 234.012, 231.810
   817, out_stack[686], output, north, M5, 234.300, 231.810
   818, out_stack[687], output, north, M5, 234.540, 231.810
   819, out_stack[688], output, north, M5, 234.828, 231.810
   820, out_stack[689], output, north, M5, 235.116, 231.810
   821, out_stack[690], output, north, M5, 235.404, 231.810
   822, out_stack[691], output, north, M5, 235.692, 231.810
   823, out_stack[692], output, north, M5, 235.980, 231.810
   824, out_stack[693], output, north, M5, 236.268, 231.810
   825, out_stack[694], output, north, M5, 236.556, 231.810
   826, out_stack[695], output, north, M5, 236.844, 231.810
   827, out_stack[696], output, north, M5, 237.132, 231.810
   828, out_stack[697], output, north, M5, 237.372, 231.810
   829, out_stack[698], output, north, M5, 237.660, 231.810
   830, out_stack[699], output, north, M5, 237.948, 231.810
   831, out_stack[700], output, north, M5, 238.236, 231.810
   832, out_stack[701], output, north, M5, 238.524, 231.810
   833, out_stack[702], output, north, M5, 238.812, 231.810
   834, out_stack[703], output, north, M5, 239.100, 231.810
   835, out_stack[704], output, north, M5, 239.388, 231.810
   836, out_stack[705], output, north, M5, 239.676, 231.810
   837, out_stack[706], output, north, M5, 239.964, 231.810
   838, out_stack[707], output, north, M5, 240.204, 231.810
   839, out_stack[708], output, north, M5, 240.492, 231.810
   840, out_stack[709], output, north, M5, 240.780, 231.810
   841, out_stack[710], output, north, M5, 241.068, 231.810
   842, out_stack[711], output, north, M5, 241.356, 231.810
   843, out_stack[712], output, north, M5, 241.644, 231.810
   844, out_stack[713], output, north, M5, 241.932, 231.810
   845, out_stack[714], output, north, M5, 242.220, 231.810
   846, out_stack[715], output, north, M5, 242.508, 231.810
   847, out_stack[716], output, north, M5, 242.796, 231.810
   848, out_stack[717], output, north, M5, 243.036, 231.810
   849, out_stack[718], output, north, M5, 243.324, 231.810
   850, out_stack[719], output, north, M5, 243.612, 231.810
   851, out_stack[720], output, north, M5, 243.900, 231.810
   852, out_stack[721], output, north, M5, 244.188, 231.810
   853, out_stack[722], output, north, M5, 244.476, 231.810
   854, out_stack[723], output, north, M5, 244.764, 231.810
   855, out_stack[724], output, north, M5, 245.052, 231.810
   856, out_stack[725], output, north, M5, 245.340, 231.810
   857, out_stack[726], output, north, M5, 245.628, 231.810
   858, out_stack[727], output, north, M5, 245.916, 231.810
   859, out_stack[728], output, north, M5, 246.156, 231.810
   860, out_stack[729], output, north, M5, 246.444, 231.810
   861, out_stack[730], output, north, M5, 246.732, 231.810
   862, out_stack[731], output, north, M5, 247.020, 231.810
   863, out_stack[732], output, north, M5, 247.308, 231.810
   864, out_stack[733], output, north, M5, 247.596, 231.810
   865, out_stack[734], output, north, M5, 247.884, 231.810
   866, out_stack[735], output, north, M5, 248.172, 231.810
   867, out_stack[736], output, north, M5, 248.460, 231.810
   868, out_stack[737], output, north, M5, 248.748, 231.810
   869, out_stack[738], output, north, M5, 248.988, 231.810
   870, out_stack[739], output, north, M5, 249.276, 231.810
   871, out_stack[740], output, north, M5, 249.564, 231.810
   872, out_stack[741], output, north, M5, 249.852, 231.810
   873, out_stack[742], output, north, M5, 250.140, 231.810
   874, out_stack[743], output, north, M5, 250.428, 231.810
   875, out_stack[744], output, north, M5, 250.716, 231.810
   876, out_stack[745], output, north, M5, 251.004, 231.810
   877, out_stack[746], output, north, M5, 251.292, 231.810
   878, out_stack[747], output, north, M5, 251.580, 231.810
   879, out_stack[748], output, north, M5, 251.820, 231.810
   880, out_stack[749], output, north, M5, 252.108, 231.810
   881, out_stack[750], output, north, M5, 252.396, 231.810
   882, out_stack[751], output, north, M5, 252.684, 231.810
   883, out_stack[752], output, north, M5, 252.972, 231.810
   884, out_stack[753], output, north, M5, 253.260, 231.810
   885, out_stack[754], output, north, M5, 253.548, 231.810
   886, out_stack[755], output, north, M5, 253.836, 231.810
   887, out_stack[756], output, north, M5, 254.124, 231.810
   888, out_stack[757], output, north, M5, 254.412, 231.810
   889, out_stack[758], output, north, M5, 254.652, 231.810
   890, out_stack[759], output, north, M5, 254.940, 231.810
   891, out_stack[760], output, north, M5, 255.228, 231.810
   892, out_stack[761], output, north, M5, 255.516, 231.810
   893, out_stack[762], output, north, M5, 255.804, 231.810
   894, out_stack[763], output, north, M5, 256.092, 231.810
   895, out_stack[764], output, north, M5, 256.380, 231.810
   896, out_stack[765], output, north, M5, 256.668, 231.810
   897, out_stack[766], output, north, M5, 256.956, 231.810
   898, out_stack[767], output, north, M5, 257.244, 231.810
   899, out_stack[768], output, north, M5, 257.484, 231.810
   900, out_stack[769], output, north, M5, 257.772, 231.810
   901, out_stack[770], output, north, M5, 258.060, 231.810
   902, out_stack[771], output, north, M5, 258.348, 231.810
   903, out_stack[772], output, north, M5, 258.636, 231.810
   904, out_stack[773], output, north, M5, 258.924, 231.810
   905, out_stack[774], output, north, M5, 259.212, 231.810
   906, out_stack[775], output, north, M5, 259.500, 231.810
   907, out_stack[776], output, north, M5, 259.788, 231.810
   908, out_stack[777], output, north, M5, 260.076, 231.810
   909, out_stack[778], output, north, M5, 260.316, 231.810
   910, out_stack[779], output, north, M5, 260.604, 231.810
   911, out_stack[780], output, north, M5, 260.892, 231.810
   912, out_stack[781], output, north, M5, 261.180, 231.810
   913, out_stack[782], output, north, M5, 261.468, 231.810
   914, out_stack[783], output, north, M5, 261.756, 231.810
   915, out_stack[784], output, north, M5, 262.044, 231.810
   916, out_stack[785], output, north, M5, 262.332, 231.810
   917, out_stack[786], output, north, M5, 262.620, 231.810
   918, out_stack[787], output, north, M5, 262.908, 231.810
   919, out_stack[788], output, north, M5, 263.148, 231.810
   920, out_stack[789], output, north, M5, 263.436, 231.810
   921, out_stack[790], output, north, M5, 263.724, 231.810
   922, out_stack[791], output, north, M5, 264.012, 231.810
   923, out_stack[792], output, north, M5, 264.300, 231.810
   924, out_stack[793], output, north, M5, 264.588, 231.810
   925, out_stack[794], output, north, M5, 264.876, 231.810
   926, out_stack[795], output, north, M5, 265.164, 231.810
   927, out_stack[796], output, north, M5, 265.452, 231.810
   928, out_stack[797], output, north, M5, 265.740, 231.810
   929, out_stack[798], output, north, M5, 265.980, 231.810
   930, out_stack[799], output, north, M5, 266.268, 231.810
   931, out_stack[800], output, north, M5, 266.556, 231.810
   932, out_stack[801], output, north, M5, 266.844, 231.810
   933, out_stack[802], output, north, M5, 267.132, 231.810
   934, out_stack[803], output, north, M5, 267.420, 231.810
   935, out_stack[804], output, north, M5, 267.708, 231.810
   936, out_stack[805], output, north, M5, 267.996, 231.810
   937, out_stack[806], output, north, M5, 268.284, 231.810
   938, out_stack[807], output, north, M5, 268.572, 231.810
   939, out_stack[808], output, north, M5, 268.812, 231.810
   940, out_stack[809], output, north, M5, 269.100, 231.810
   941, out_stack[810], output, north, M5, 269.388, 231.810
   942, out_stack[811], output, north, M5, 269.676, 231.810
   943, out_stack[812], output, north, M5, 269.964, 231.810
   944, out_stack[813], output, north, M5, 270.252, 231.810
   945, out_stack[814], output, north, M5, 270.540, 231.810
   946, out_stack[815], output, north, M5, 270.828, 231.810
   947, out_stack[816], output, north, M5, 271.116, 231.810
   948, out_stack[817], output, north, M5, 271.404, 231.810
   949, out_stack[818], output, north, M5, 271.644, 231.810
   950, out_stack[819], output, north, M5, 271.932, 231.810
   951, out_stack[820], output, north, M5, 272.220, 231.810
   952, out_stack[821], output, north, M5, 272.508, 231.810
   953, out_stack[822], output, north, M5, 272.796, 231.810
   954, out_stack[823], output, north, M5, 273.084, 231.810
   955, out_stack[824], output, north, M5, 273.372, 231.810
   956, out_stack[825], output, north, M5, 273.660, 231.810
   957, out_stack[826], output, north, M5, 273.948, 231.810
   958, out_stack[827], output, north, M5, 274.236, 231.810
   959, out_stack[828], output, north, M5, 274.476, 231.810
   960, out_stack[829], output, north, M5, 274.764, 231.810
   961, out_stack[830], output, north, M5, 275.052, 231.810
   962, out_stack[831], output, north, M5, 275.340, 231.810
   963, out_stack[832], output, north, M5, 275.628, 231.810
   964, out_stack[833], output, north, M5, 275.916, 231.810
   965, out_stack[834], output, north, M5, 276.204, 231.810
   966, out_stack[835], output, north, M5, 276.492, 231.810
   967, out_stack[836], output, north, M5, 276.780, 231.810
   968, out_stack[837], output, north, M5, 277.068, 231.810
   969, out_stack[838], output, north, M5, 277.308, 231.810
   970, out_stack[839], output, north, M5, 277.596, 231.810
   971, out_stack[840], output, north, M5, 277.884, 231.810
   972, out_stack[841], output, north, M5, 278.172, 231.810
   973, out_stack[842], output, north, M5, 278.460, 231.810
   974, out_stack[843], output, north, M5, 278.748, 231.810
   975, out_stack[844], output, north, M5, 279.036, 231.810
   976, out_stack[845], output, north, M5, 279.324, 231.810
   977, out_stack[846], output, north, M5, 279.612, 231.810
   978, out_stack[847], output, north, M5, 279.900, 231.810
   979, out_stack[848], output, north, M5, 280.140, 231.810
   980, out_stack[849], output, north, M5, 280.428, 231.810
   981, out_stack[850], output, north, M5, 280.716, 231.810
   982, out_stack[851], output, north, M5, 281.004, 231.810
   983, out_stack[852], output, north, M5, 281.292, 231.810
   984, out_stack[853], output, north, M5, 281.580, 231.810
   985, out_stack[854], output, north, M5, 281.868, 231.810
   986, out_stack[855], output, north, M5, 282.156, 231.810
   987, out_stack[856], output, north, M5, 282.444, 231.810
   988, out_stack[857], output, north, M5, 282.732, 231.810
   989, out_stack[858], output, north, M5, 282.972, 231.810
   990, out_stack[859], output, north, M5, 283.260, 231.810
   991, out_stack[860], output, north, M5, 283.548, 231.810
   992, out_stack[861], output, north, M5, 283.836, 231.810
   993, out_stack[862], output, north, M5, 284.124, 231.810
   994, out_stack[863], output, north, M5, 284.412, 231.810
   995, out_stack[864], output, north, M5, 284.700, 231.810
   996, out_stack[865], output, north, M5, 284.988, 231.810
   997, out_stack[866], output, north, M5, 285.276, 231.810
   998, out_stack[867], output, north, M5, 285.564, 231.810
   999, out_stack[868], output, north, M5, 285.804, 231.810
   1000, out_stack[869], output, north, M5, 286.092, 231.810
   1001, out_stack[870], output, north, M5, 286.380, 231.810
   1002, out_stack[871], output, north, M5, 286.668, 231.810
   1003, out_stack[872], output, north, M5, 286.956, 231.810
   1004, out_stack[873], output, north, M5, 287.244, 231.810
   1005, out_stack[874], output, north, M5, 287.532, 231.810
   1006, out_stack[875], output, north, M5, 287.820, 231.810
   1007, out_stack[876], output, north, M5, 288.108, 231.810
   1008, out_stack[877], output, north, M5, 288.396, 231.810
   1009, out_stack[878], output, north, M5, 288.636, 231.810
   1010, out_stack[879], output, north, M5, 288.924, 231.810
   1011, out_stack[880], output, north, M5, 289.212, 231.810
   1012, out_stack[881], output, north, M5, 289.500, 231.810
   1013, out_stack[882], output, north, M5, 289.788, 231.810
   1014, out_stack[883], output, north, M5, 290.076, 231.810
   1015, out_stack[884], output, north, M5, 290.364, 231.810
   1016, out_stack[885], output, north, M5, 290.652, 231.810
   1017, out_stack[886], output, north, M5, 290.940, 231.810
   1018, out_stack[887], output, north, M5, 291.228, 231.810
   1019, out_stack[888], output, north, M5, 291.468, 231.810
   1020, out_stack[889], output, north, M5, 291.756, 231.810
   1021, out_stack[890], output, north, M5, 292.044, 231.810
   1022, out_stack[891], output, north, M5, 292.332, 231.810
   1023, out_stack[892], output, north, M5, 292.620, 231.810
   1024, out_stack[893], output, north, M5, 292.908, 231.810
   1025, out_stack[894], output, north, M5, 293.196, 231.810
   1026, out_stack[895], output, north, M5, 293.484, 231.810
   1027, out_stack[896], output, north, M5, 293.772, 231.810
   1028, out_stack[897], output, north, M5, 294.060, 231.810
   1029, out_stack[898], output, north, M5, 294.300, 231.810
   1030, out_stack[899], output, north, M5, 294.588, 231.810
   1031, out_stack[900], output, north, M5, 294.876, 231.810
   1032, out_stack[901], output, north, M5, 295.164, 231.810
   1033, out_stack[902], output, north, M5, 295.452, 231.810
   1034, out_stack[903], output, north, M5, 295.740, 231.810
   1035, out_stack[904], output, north, M5, 296.028, 231.810
   1036, out_stack[905], output, north, M5, 296.316, 231.810
   1037, out_stack[906], output, north, M5, 296.604, 231.810
   1038, out_stack[907], output, north, M5, 296.892, 231.810
   1039, out_stack[908], output, north, M5, 297.132, 231.810
   1040, out_stack[909], output, north, M5, 297.420, 231.810
   1041, out_stack[910], output, north, M5, 297.708, 231.810
   1042, out_stack[911], output, north, M5, 297.996, 231.810
   1043, out_stack[912], output, north, M5, 298.284, 231.810
   1044, out_stack[913], output, north, M5, 298.572, 231.810
   1045, out_stack[914], output, north, M5, 298.860, 231.810
   1046, out_stack[915], output, north, M5, 299.148, 231.810
   1047, out_stack[916], output, north, M5, 299.436, 231.810
   1048, out_stack[917], output, north, M5, 299.724, 231.810
   1049, out_stack[918], output, north, M5, 299.964, 231.810
   1050, out_stack[919], output, north, M5, 300.252, 231.810
   1051, out_stack[920], output, north, M5, 300.540, 231.810
   1052, out_stack[921], output, north, M5, 300.828, 231.810
   1053, out_stack[922], output, north, M5, 301.116, 231.810
   1054, out_stack[923], output, north, M5, 301.404, 231.810
   1055, out_stack[924], output, north, M5, 301.692, 231.810
   1056, out_stack[925], output, north, M5, 301.980, 231.810
   1057, out_stack[926], output, north, M5, 302.268, 231.810
   1058, out_stack[927], output, north, M5, 302.556, 231.810
   1059, out_stack[928], output, north, M5, 302.796, 231.810
   1060, out_stack[929], output, north, M5, 303.084, 231.810
   1061, out_stack[930], output, north, M5, 303.372, 231.810
   1062, out_stack[931], output, north, M5, 303.660, 231.810
   1063, out_stack[932], output, north, M5, 303.948, 231.810
   1064, out_stack[933], output, north, M5, 304.236, 231.810
   1065, out_stack[934], output, north, M5, 304.524, 231.810
   1066, out_stack[935], output, north, M5, 304.812, 231.810
   1067, out_stack[936], output, north, M5, 305.100, 231.810
   1068, out_stack[937], output, north, M5, 305.388, 231.810
   1069, out_stack[938], output, north, M5, 305.628, 231.810
   1070, out_stack[939], output, north, M5, 305.916, 231.810
   1071, out_stack[940], output, north, M5, 306.204, 231.810
   1072, out_stack[941], output, north, M5, 306.492, 231.810
   1073, out_stack[942], output, north, M5, 306.780, 231.810
   1074, out_stack[943], output, north, M5, 307.068, 231.810
   1075, out_stack[944], output, north, M5, 307.356, 231.810
   1076, out_stack[945], output, north, M5, 307.644, 231.810
   1077, out_stack[946], output, north, M5, 307.932, 231.810
   1078, out_stack[947], output, north, M5, 308.220, 231.810
   1079, out_stack[948], output, north, M5, 308.460, 231.810
   1080, out_stack[949], output, north, M5, 308.748, 231.810
   1081, out_stack[950], output, north, M5, 309.036, 231.810
   1082, out_stack[951], output, north, M5, 309.324, 231.810
   1083, out_stack[952], output, north, M5, 309.612, 231.810
   1084, out_stack[953], output, north, M5, 309.900, 231.810
   1085, out_stack[954], output, north, M5, 310.188, 231.810
   1086, out_stack[955], output, north, M5, 310.476, 231.810
   1087, out_stack[956], output, north, M5, 310.764, 231.810
   1088, out_stack[957], output, north, M5, 311.052, 231.810
   1089, out_stack[958], output, north, M5, 311.292, 231.810
   1090, out_stack[959], output, north, M5, 311.580, 231.810
   1091, out_stack[960], output, north, M5, 311.868, 231.810
   1092, out_stack[961], output, north, M5, 312.156, 231.810
   1093, out_stack[962], output, north, M5, 312.444, 231.810
   1094, out_stack[963], output, north, M5, 312.732, 231.810
   1095, out_stack[964], output, north, M5, 313.020, 231.810
   1096, out_stack[965], output, north, M5, 313.308, 231.810
   1097, out_stack[966], output, north, M5, 313.596, 231.810
   1098, out_stack[967], output, north, M5, 313.884, 231.810
   1099, out_stack[968], output, north, M5, 314.124, 231.810
   1100, out_stack[969], output, north, M5, 314.412, 231.810
   1101, out_stack[970], output, north, M5, 314.700, 231.810
   1102, out_stack[971], output, north, M5, 314.988, 231.810
   1103, out_stack[972], output, north, M5, 315.276, 231.810
   1104, out_stack[973], output, north, M5, 315.564, 231.810
   1105, out_stack[974], output, north, M5, 315.852, 231.810
   1106, out_stack[975], output, north, M5, 316.140, 231.810
   1107, out_stack[976], output, north, M5, 316.428, 231.810
   1108, out_stack[977], output, north, M5, 316.716, 231.810
   1109, out_stack[978], output, north, M5, 316.956, 231.810
   1110, out_stack[979], output, north, M5, 317.244, 231.810
   1111, out_stack[980], output, north, M5, 317.532, 231.810
   1112, out_stack[981], output, north, M5, 317.820, 231.810
   1113, out_stack[982], output, north, M5, 318.108, 231.810
   1114, out_stack[983], output, north, M5, 318.396, 231.810
   1115, out_stack[984], output, north, M5, 318.684, 231.810
   1116, out_stack[985], output, north, M5, 318.972, 231.810
   1117, out_stack[986], output, north, M5, 319.260, 231.810
   1118, out_stack[987], output, north, M5, 319.548, 231.810
   1119, out_stack[988], output, north, M5, 319.788, 231.810
   1120, out_stack[989], output, north, M5, 320.076, 231.810
   1121, out_stack[990], output, north, M5, 320.364, 231.810
   1122, out_stack[991], output, north, M5, 320.652, 231.810
   1123, out_stack[992], output, north, M5, 320.940, 231.810
   1124, out_stack[993], output, north, M5, 321.228, 231.810
   1125, out_stack[994], output, north, M5, 321.516, 231.810
   1126, out_stack[995], output, north, M5, 321.804, 231.810
   1127, out_stack[996], output, north, M5, 322.092, 231.810
   1128, out_stack[997], output, north, M5, 322.380, 231.810
   1129, out_stack[998], output, north, M5, 322.620, 231.810
   1130, out_stack[999], output, north, M5, 322.908, 231.810
   1131, out_stack[1000], output, north, M5, 323.196, 231.810
   1132, out_stack[1001], output, north, M5, 323.484, 231.810
   1133, out_stack[1002], output, north, M5, 323.772, 231.810
   1134, out_stack[1003], output, north, M5, 324.060, 231.810
   1135, out_stack[1004], output, north, M5, 324.348, 231.810
   1136, out_stack[1005], output, north, M5, 324.636, 231.810
   1137, out_stack[1006], output, north, M5, 324.924, 231.810
   1138, out_stack[1007], output, north, M5, 325.212, 231.810
   1139, out_stack[1008], output, north, M5, 325.452, 231.810
   1140, out_stack[1009], output, north, M5, 325.740, 231.810
   1141, out_stack[1010], output, north, M5, 326.028, 231.810
   1142, out_stack[1011], output, north, M5, 326.316, 231.810
   1143, out_stack[1012], output, north, M5, 326.604, 231.810
   1144, out_stack[1013], output, north, M5, 326.892, 231.810
   1145, out_stack[1014], output, north, M5, 327.180, 231.810
   1146, out_stack[1015], output, north, M5, 327.468, 231.810
   1147, out_stack[1016], output, north, M5, 327.756, 231.810
   1148, out_stack[1017], output, north, M5, 328.044, 231.810
   1149, out_stack[1018], output, north, M5, 328.284, 231.810
   1150, out_stack[1019], output, north, M5, 328.572, 231.810
   1151, out_stack[1020], output, north, M5, 328.860, 231.810
   1152, out_stack[1021], output, north, M5, 329.148, 231.810
   1153, out_stack[1022], output, north, M5, 329.436, 231.810
   1154, out_stack[1023], output, north, M5, 329.724, 231.810
   1155, out_desc[0], output, north, M5, 330.012, 231.810
   1156, out_desc[1], output, north, M5, 330.300, 231.810
   1157, out_desc[2], output, north, M5, 330.588, 231.810
   1158, out_desc[3], output, north, M5, 330.876, 231.810
   1159, out_desc[4], output, north, M5, 331.116, 231.810
   1160, out_desc[5], output, north, M5, 331.404, 231.810
   1161, out_desc[6], output, north, M5, 331.692, 231.810
   1162, out_desc[7], output, north, M5, 331.980, 231.810
   1163, out_desc[8], output, north, M5, 332.268, 231.810
   1164, out_desc[9], output, north, M5, 332.556, 231.810
   1165, out_desc[10], output, north, M5, 332.844, 231.810
   1166, out_desc[11], output, north, M5, 333.132, 231.810
   1167, out_desc[12], output, north, M5, 333.420, 231.810
   1168, out_desc[13], output, north, M5, 333.708, 231.810
   1169, out_desc[14], output, north, M5, 333.948, 231.810
   1170, out_desc[15], output, north, M5, 334.236, 231.810
   1171, out_desc[16], output, north, M5, 334.524, 231.810
   1172, out_desc[17], output, north, M5, 334.812, 231.810
   1173, out_desc[18], output, north, M5, 335.100, 231.810
   1174, out_desc[19], output, north, M5, 335.388, 231.810
   1175, out_desc[20], output, north, M5, 335.676, 231.810
   1176, out_desc[21], output, north, M5, 335.964, 231.810
   1177, out_desc[22], output, north, M5, 336.252, 231.810
   1178, out_desc[23], output, north, M5, 336.540, 231.810
   1179, out_desc[24], output, north, M5, 336.780, 231.810
   1180, out_desc[25], output, north, M5, 337.068, 231.810
   1181, out_desc[26], output, north, M5, 337.356, 231.810
   1182, out_desc[27], output, north, M5, 337.644, 231.810
   1183, out_desc[28], output, north, M5, 337.932, 231.810
   1184, out_desc[29], output, north, M5, 338.220, 231.810
   1185, out_desc[30], output, north, M5, 338.508, 231.810
   1186, out_desc[31], output, north, M5, 338.796, 231.810
   1187, out_desc[32], output, north, M5, 339.084, 231.810
   1188, out_desc[33], output, north, M5, 339.372, 231.810
   1189, out_desc[34], output, north, M5, 339.612, 231.810
   1190, out_desc[35], output, north, M5, 339.900, 231.810
   1191, out_desc[36], output, north, M5, 340.188, 231.810
   1192, out_desc[37], output, north, M5, 340.476, 231.810
   1193, out_desc[38], output, north, M5, 340.764, 231.810
   1194, out_desc[39], output, north, M5, 341.052, 231.810
   1195, out_desc[40], output, north, M5, 341.340, 231.810
   1196, out_desc[41], output, north, M5, 341.628, 231.810
   1197, out_desc[42], output, north, M5, 341.916, 231.810
   1198, out_desc[43], output, north, M5, 342.204, 231.810
   1199, out_desc[44], output, north, M5, 342.444, 231.810
   1200, out_desc[45], output, north, M5, 342.732, 231.810
   1201, out_desc[46], output, north, M5, 343.020, 231.810
   1202, out_desc[47], output, north, M5, 343.308, 231.810
   1203, out_desc[48], output, north, M5, 343.596, 231.810
   1204, out_desc[49], output, north, M5, 343.884, 231.810
   1205, out_desc[50], output, north, M5, 344.172, 231.810
   1206, out_desc[51], output, north, M5, 344.460, 231.810
   1207, out_desc[52], output, north, M5, 344.748, 231.810
   1208, out_desc[53], output, north, M5, 345.036, 231.810
   1209, out_desc[54], output, north, M5, 345.276, 231.810
   1210, out_desc[55], output, north, M5, 345.564, 231.810
   1211, out_desc[56], output, north, M5, 345.852, 231.810
   1212, out_desc[57], output, north, M5, 346.140, 231.810
   1213, out_desc[58], output, north, M5, 346.428, 231.810
   1214, out_desc[59], output, north, M5, 346.716, 231.810
   1215, out_desc[60], output, north, M5, 347.004, 231.810
   1216, out_desc[61], output, north, M5, 347.292, 231.810
   1217, out_desc[62], output, north, M5, 347.580, 231.810
   1218, out_desc[63], output, north, M5, 347.868, 231.810
   1219, out_desc[64], output, north, M5, 348.108, 231.810
   1220, out_desc[65], output, north, M5, 348.396, 231.810
   1221, out_desc[66], output, north, M5, 348.684, 231.810
   1222, out_desc[67], output, north, M5, 348.972, 231.810
   1223, out_desc[68], output, north, M5, 349.260, 231.810
   1224, out_desc[69], output, north, M5, 349.548, 231.810
   1225, out_desc[70], output, north, M5, 349.836, 231.810
   1226, out_desc[71], output, north, M5, 350.124, 231.810
   1227, out_desc[72], output, north, M5, 350.412, 231.810
   1228, out_desc[73], output, north, M5, 350.700, 231.810
   1229, out_desc[74], output, north, M5, 350.940, 231.810
   1230, out_desc[75], output, north, M5, 351.228, 231.810
   1231, out_desc[76], output, north, M5, 351.516, 231.810
   1232, out_desc[77], output, north, M5, 351.804, 231.810
   1233, out_desc[78], output, north, M5, 352.092, 231.810
   1234, out_desc[79], output, north, M5, 352.380, 231.810
   1235, out_desc[80], output, north, M5, 352.668, 231.810
   1236, out_desc[81], output, north, M5, 352.956, 231.810
   1237, out_desc[82], output, north, M5, 353.244, 231.810
   1238, out_desc[83], output, north, M5, 353.532, 231.810
   1239, out_desc[84], output, north, M5, 353.772, 231.810
   1240, out_desc[85], output, north, M5, 354.060, 231.810
   1241, out_desc[86], output, north, M5, 354.348, 231.810
   1242, out_desc[87], output, north, M5, 354.636, 231.810
   1243, out_desc[88], output, north, M5, 354.924, 231.810
   1244, out_desc[89], output, north, M5, 355.212, 231.810
   1245, out_desc[90], output, north, M5, 355.500, 231.810
   1246, out_desc[91], output, north, M5, 355.788, 231.810
   1247, out_desc[92], output, north, M5, 356.076, 231.810
   1248, out_desc[93], output, north, M5, 356.364, 231.810
   1249, out_desc[94], output, north, M5, 356.604, 231.810
   1250, out_desc[95], output, north, M5, 356.892, 231.810
   1251, out_desc[96], output, north, M5, 357.180, 231.810
   1252, out_desc[97], output, north, M5, 357.468, 231.810
   1253, out_desc[98], output, north, M5, 357.756, 231.810
   1254, out_desc[99], output, north, M5, 358.044, 231.810
   1255, out_desc[100], output, north, M5, 358.332, 231.810
   1256, out_desc[101], output, north, M5, 358.620, 231.810
   1257, out_desc[102], output, north, M5, 358.908, 231.810
   1258, out_desc[103], output, north, M5, 359.196, 231.810
   1259, out_desc[104], output, north, M5, 359.436, 231.810
   1260, out_desc[105], output, north, M5, 359.724, 231.810
   1261, out_desc[106], output, north, M5, 360.012, 231.810
   1262, out_desc[107], output, north, M5, 360.300, 231.810
   1263, out_desc[108], output, north, M5, 360.588, 231.810
   1264, out_desc[109], output, north, M5, 360.876, 231.810
   1265, out_desc[110], output, north, M5, 361.164, 231.810
   1266, out_desc[111], output, north, M5, 361.452, 231.810
   1267, out_desc[112], output, north, M5, 361.740, 231.810
   1268, out_desc[113], output, north, M5, 362.028, 231.810
   1269, out_desc[114], output, north, M5, 362.268, 231.810
   1270, out_desc[115], output, north, M5, 362.556, 231.810
   1271, out_desc[116], output, north, M5, 362.844, 231.810
   1272, out_desc[117], output, north, M5, 363.132, 231.810
   1273, out_desc[118], output, north, M5, 363.420, 231.810
   1274, out_desc[119], output, north, M5, 363.708, 231.810
   1275, out_desc[120], output, north, M5, 363.996, 231.810
   1276, out_desc[121], output, north, M5, 364.284, 231.810
   1277, out_desc[122], output, north, M5, 364.572, 231.810
   1278, out_desc[123], output, north, M5, 364.860, 231.810
   1279, out_desc[124], output, north, M5, 365.100, 231.810
   1280, out_desc[125], output, north, M5, 365.388, 231.810
   1281, out_desc[126], output, north, M5, 365.676, 231.810
   1282, out_desc[127], output, north, M5, 365.964, 231.810
   1283, out_valid, output, north, M5, 366.252, 231.810
   1284, out_ready, input, north, M5, 366.540, 231.810
   1285, clk, input, west, M4, 0.120, 208.620
   1286, rst, input, west, M4, 0.120, 208.236
   1287, ring_clk, input, west, M4, 0.120, 207.852
   1288, ring_rst, input, west, M4, 0.120, 207.468
   1289, ring_in_valid, input, west, M4, 0.120, 207.084
   1290, ring_in_data[0], input, west, M4, 0.120, 206.700
   1291, ring_in_data[1], input, west, M4, 0.120, 206.316
   1292, ring_in_data[2], input, west, M4, 0.120, 205.932
   1293, ring_in_data[3], input, west, M4, 0.120, 205.548
   1294, ring_in_data[4], input, west, M4, 0.120, 205.164
   1295, ring_in_data[5], input, west, M4, 0.120, 204.780
   1296, ring_in_data[6], input, west, M4, 0.120, 204.396
   1297, ring_in_data[7], input, west, M4, 0.120, 204.012
   1298, ring_in_data[8], input, west, M4, 0.120, 203.628
   1299, ring_in_data[9], input, west, M4, 0.120, 203.244
   1300, ring_in_data[10], input, west, M4, 0.120, 202.860
   1301, ring_in_data[11], input, west, M4, 0.120, 202.476
   1302, ring_in_data[12], input, west, M4, 0.120, 202.092
   1303, ring_in_data[13], input, west, M4, 0.120, 201.708
   1304, ring_in_data[14], input, west, M4, 0.120, 201.324
   1305, ring_in_data[15], input, west, M4, 0.120, 200.940
   1306, ring_in_data[16], input, west, M4, 0.120, 200.556
   1307, ring_in_data[17], input, west, M4, 0.120, 200.172
   1308, ring_in_data[18], input, west, M4, 0.120, 199.788
   1309, ring_in_data[19], input, west, M4, 0.120, 199.404
   1310, ring_in_data[20], input, west, M4, 0.120, 199.020
   1311, ring_in_data[21], input, west, M4, 0.120, 198.636
   1312, ring_in_data[22], input, west, M4, 0.120, 198.252
   1313, ring_in_data[23], input, west, M4, 0.120, 197.868
   1314, ring_in_data[24], input, west, M4, 0.120, 197.484
   1315, ring_in_data[25], input, west, M4, 0.120, 197.100
   1316, ring_in_data[26], input, west, M4, 0.120, 196.716
   1317, ring_in_data[27], input, west, M4, 0.120, 196.332
   1318, ring_in_data[28], input, west, M4, 0.120, 195.948
   1319, ring_in_data[29], input, west, M4, 0.120, 195.564
   1320, ring_in_data[30], input, west, M4, 0.120, 195.180
   1321, ring_in_data[31], input, west, M4, 0.120, 194.796
   1322, ring_out_valid, output, west, M4, 0.120, 194.412
   1323, ring_out_data[0], output, west, M4, 0.120, 194.028
   1324, ring_out_data[1], output, west, M4, 0.120, 193.644
   1325, ring_out_data[2], output, west, M4, 0.120, 193.260
   1326, ring_out_data[3], output, west, M4, 0.120, 192.876
   1327, ring_out_data[4], output, west, M4, 0.120, 192.492
   1328, ring_out_data[5], output, west, M4, 0.120, 192.108
   1329, ring_out_data[6], output, west, M4, 0.120, 191.724
   1330, ring_out_data[7], output, west, M4, 0.120, 191.340
   1331, ring_out_data[8], output, west, M4, 0.120, 190.956
   1332, ring_out_data[9], output, west, M4, 0.120, 190.572
   1333, ring_out_data[10], output, west, M4, 0.120, 190.188
   1334, ring_out_data[11], output, west, M4, 0.120, 189.804
   1335, ring_out_data[12], output, west, M4, 0.120, 189.420
   1336, ring_out_data[13], output, west, M4, 0.120, 189.036
   1337, ring_out_data[14], output, west, M4, 0.120, 188.652
   1338, ring_out_data[15], output, west, M4, 0.120, 188.268
   1339, ring_out_data[16], output, west, M4, 0.120, 187.884
   1340, ring_out_data[17], output, west, M4, 0.120, 187.500
   1341, ring_out_data[18], output, west, M4, 0.120, 187.116
   1342, ring_out_data[19], output, west, M4, 0.120, 186.732
   1343, ring_out_data[20], output, west, M4, 0.120, 186.348
   1344, ring_out_data[21], output, west, M4, 0.120, 185.964
   1345, ring_out_data[22], output, west, M4, 0.120, 185.580
   1346, ring_out_data[23], output, west, M4, 0.120, 185.196
   1347, ring_out_data[24], output, west, M4, 0.120, 184.812
   1348, ring_out_data[25], output, west, M4, 0.120, 184.428
   1349, ring_out_data[26], output, west, M4, 0.120, 184.044
   1350, ring_out_data[27], output, west, M4, 0.120, 183.660
   1351, ring_out_data[28], output, west, M4, 0.120, 183.276
   1352, ring_out_data[29], output, west, M4, 0.120, 182.892
   1353, ring_out_data[30], output, west, M4, 0.120, 182.508
   1354, ring_out_data[31], output, west, M4, 0.120, 182.124
   1355, ring_node_id[0], input, west, M4, 0.120, 181.740
   1356, ring_node_id[1], input, west, M4, 0.120, 181.356
   1357, scan_en, input, west, M4, 0.120, 180.972
   1358, scan_in[0], input, west, M4, 0.120, 180.588
   1359, scan_in[1], input, west, M4, 0.120, 180.204
   1360, scan_in[2], input, west, M4, 0.120, 179.820
   1361, scan_in[3], input, west, M4, 0.120, 179.436
   1362, scan_in[4], input, west, M4, 0.120, 179.052
   1363, scan_in[5], input, west, M4, 0.120, 178.668
   1364, scan_in[6], input, west, M4, 0.120, 178.284
   1365, scan_in[7], input, west, M4, 0.120, 177.900
   1366, scan_in[8], input, west, M4, 0.120, 177.516
   1367, scan_in[9], input, west, M4, 0.120, 177.132
   1368, scan_in[10], input, west, M4, 0.120, 176.748
   1369, scan_in[11], input, west, M4, 0.120, 176.364
   1370, scan_in[12], input, west, M4, 0.120, 175.980
   1371, scan_in[13], input, west, M4, 0.120, 175.596
   1372, scan_in[14], input, west, M4, 0.120, 175.212
   1373, scan_in[15], input, west, M4, 0.120, 174.828
   1374, scan_in[16], input, west, M4, 0.120, 174.444
   1375, scan_in[17], input, west, M4, 0.120, 174.060
   1376, scan_in[18], input, west, M4, 0.120, 173.676
   1377, scan_in[19], input, west, M4, 0.120, 173.292
   1378, scan_in[20], input, west, M4, 0.120, 172.908
   1379, scan_in[21], input, west, M4, 0.120, 172.524
   1380, scan_in[22], input, west, M4, 0.120, 172.140
   1381, scan_in[23], input, west, M4, 0.120, 171.756
   1382, scan_out[0], output, west, M4, 0.120, 171.372
   1383, scan_out[1], output, west, M4, 0.120, 170.988
   1384, scan_out[2], output, west, M4, 0.120, 170.604
   1385, scan_out[3], output, west, M4, 0.120, 170.220
   1386, scan_out[4], output, west, M4, 0.120, 169.836
   1387, scan_out[5], output, west, M4, 0.120, 169.452
   1388, scan_out[6], output, west, M4, 0.120, 169.068
   1389, scan_out[7], output, west, M4, 0.120, 168.684
   1390, scan_out[8], output, west, M4, 0.120, 168.300
   1391, scan_out[9], output, west, M4, 0.120, 167.916
   1392, scan_out[10], output, west, M4, 0.120, 167.532
   1393, scan_out[11], output, west, M4, 0.120, 167.148
   1394, scan_out[12], output, west, M4, 0.120, 166.764
   1395, scan_out[13], output, west, M4, 0.120, 166.380
   1396, scan_out[14], output, west, M4, 0.120, 165.996
   1397, scan_out[15], output, west, M4, 0.120, 165.612
   1398, scan_out[16], output, west, M4, 0.120, 165.228
   1399, scan_out[17], output, west, M4, 0.120, 164.844
   1400, scan_out[18], output, west, M4, 0.120, 164.460
   1401, scan_out[19], output, west, M4, 0.120, 164.076
   1402, scan_out[20], output, west, M4, 0.120, 163.692
   1403, scan_out[21], output, west, M4, 0.120, 163.308
   1404, scan_out[22], output, west, M4, 0.120, 162.924
   1405, scan_out[23], output, west, M4, 0.120, 162.540
