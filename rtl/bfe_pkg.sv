// ============================================================================
// bfe_pkg.sv
// Shared widths, projection constants and record layout
// ============================================================================

package bfe_pkg;

  // Widths
  localparam int LABEL_W  = 9;
  localparam int X_W      = 11;
  localparam int ROW_W    = 10;
  localparam int FRAME_W  = 8;
  localparam int EXT_W    = 12;
  localparam int MOM_N    = 10;
  localparam int MOM_BITS = 396;
  localparam int STRIP_W  = 64;

  // Moments in strip order: m00 m10 m01 m20 m11 m02 m30 m21 m12 m03
  function automatic int mom_width(input int index);
    case (index)
      0:       return 21;
      1, 2:    return 30;
      3:       return 40;
      4, 5:    return 39;
      6:       return 50;
      default: return 49;
    endcase
  endfunction

  function automatic int mom_offset(input int index);
    int offset;
    offset = 0;
    for (int i = 0; i < index; i++)
      offset += mom_width(i);
    return offset;
  endfunction

  // Record strips
  function automatic int num_strips(input int dirs);
    return (dirs > 8) ? 11 : 10;
  endfunction

  function automatic int strip_capacity(input int strip);
    case (strip)
      0:             return 3;
      1, 2, 3, 4, 5: return 2;
      10:            return 5;
      default:       return 1;
    endcase
  endfunction

  // Strip that holds extent number e (2k minimum, 2k+1 maximum of direction k)
  function automatic int ext_strip(input int e);
    int first;
    first = 0;
    for (int s = 0; s < 11; s++) begin
      if (e < first + strip_capacity(s))
        return s;
      first += strip_capacity(s);
    end
    return 0;
  endfunction

  // Bit offset of extent e inside its strip word
  function automatic int ext_bit(input int e);
    int first;
    int strip;
    strip = ext_strip(e);
    first = 0;
    for (int s = 0; s < strip; s++)
      first += strip_capacity(s);
    return ((strip < MOM_N) ? mom_width(strip) : 0) + EXT_W * (e - first);
  endfunction

  // Projection p_k = floor((x C_k + y S_k) / 2048) + OFF_k
  function automatic int proj_c(input int dirs, input int k);
    case (dirs)
      6: case (k)
           0: return 4096;  1: return 3547;  2: return 2048;
           3: return 0;     4: return -2048; default: return -3547;
         endcase
      10: case (k)
           0: return 4096;  1: return 3896;  2: return 3314;  3: return 2408;
           4: return 1266;  5: return 0;     6: return -1266; 7: return -2408;
           8: return -3314; default: return -3896;
         endcase
      default: case (k)
           0: return 4096;  1: return 3784;  2: return 2896;  3: return 1567;
           4: return 0;     5: return -1567; 6: return -2896; default: return -3784;
         endcase
    endcase
  endfunction

  function automatic int proj_s(input int dirs, input int k);
    case (dirs)
      6: case (k)
           0: return 0;     1: return 2048;  2: return 3547;
           3: return 4096;  4: return 3547;  default: return 2048;
         endcase
      10: case (k)
           0: return 0;     1: return 1266;  2: return 2408;  3: return 3314;
           4: return 3896;  5: return 4096;  6: return 3896;  7: return 3314;
           8: return 2408;  default: return 1266;
         endcase
      default: case (k)
           0: return 0;     1: return 1567;  2: return 2896;  3: return 3784;
           4: return 4096;  5: return 3784;  6: return 2896;  default: return 1567;
         endcase
    endcase
  endfunction

  function automatic int proj_off(input int dirs, input int k);
    case (dirs)
      6: case (k)
           4: return 1279;  5: return 2216;  default: return 0;
         endcase
      10: case (k)
           6: return 791;   7: return 1504;  8: return 2070;  9: return 2434;
           default: return 0;
         endcase
      default: case (k)
           5: return 979;   6: return 1809;  7: return 2364;  default: return 0;
         endcase
    endcase
  endfunction

  // Bank operations
  localparam logic [1:0] OP_NEW   = 2'd0;
  localparam logic [1:0] OP_RUN   = 2'd1;
  localparam logic [1:0] OP_MERGE = 2'd2;
  localparam logic [1:0] OP_DROP  = 2'd3;

  // Run tokens
  localparam logic [1:0] TOK_RUN       = 2'd0;
  localparam logic [1:0] TOK_ROW_END   = 2'd1;
  localparam logic [1:0] TOK_FRAME_END = 2'd2;

endpackage
