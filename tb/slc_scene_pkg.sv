`timescale 1ns/1ps

package slc_scene_pkg;

  // hash of the scene formula, the same as the reference model's
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7FEB_352D;
    v = v ^ (v >> 15);
    v = v * 32'h846C_A68B;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic int sat16(int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic int clamp(int value, int high);
    if (value < 0) return 0;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int round6(int value);
    if (value >= 0) return (value + 32) >>> 6;
    return -((-value + 32) >>> 6);
  endfunction

  // pixel of a case's scene; border 1 is a constant, 2 the noise scaled by gain/4
  function automatic logic [31:0] scene_pixel(int seed, int shift, int dc_i, int dc_q, int border_mode,
                                              int border_i, int border_q, int gain, int frame, int y, int x);
    logic [31:0] n;
    int noise_i;
    int noise_q;
    int value_i;
    int value_q;
    bit border;
    n = mix((32'(seed) << 24) ^ (32'(frame) << 19) ^ (32'(y) << 10) ^ 32'(x));
    noise_i = int'($signed(n[15:0])) >>> shift;
    noise_q = int'($signed(n[31:16])) >>> shift;
    value_i = sat16(dc_i + noise_i);
    value_q = sat16(dc_q + noise_q);
    border = x < 4 || x >= 636 || y < 4 || y >= 476;
    if (border && border_mode == 1) begin
      value_i = border_i;
      value_q = border_q;
    end else if (border && border_mode == 2) begin
      value_i = sat16((noise_i * gain) >>> 2);
      value_q = sat16((noise_q * gain) >>> 2);
    end
    return {value_q[15:0], value_i[15:0]};
  endfunction

endpackage
