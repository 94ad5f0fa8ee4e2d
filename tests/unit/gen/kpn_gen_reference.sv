// Kernel generation reference model

package kpn_gen_reference;

  localparam int EXPONENT [16] = '{
    2048, 1961, 1878, 1798, 1722, 1649, 1579, 1512,
    1448, 1387, 1328, 1272, 1218, 1166, 1117, 1069
  };

  // Sign-extend one byte
  function automatic int signed_byte(logic [7:0] value);
    return int'(signed'(value));
  endfunction

  // Compute the 25 weights from the logits and the scale
  function automatic logic [199:0] softmax(int logit [25], int scale);
    int      maximum;
    int      peak;
    longint  level;
    int      exponent [25];
    int      sum;
    int      lead;
    int      quotient;
    int      reciprocal;
    int      normalized [25];
    int      total;
    int      residual;
    int      capped;
    int      overflow;
    int      spill;
    logic [199:0] weights;

    // Maximum and the smallest tap that reaches it
    maximum = logit[0];
    peak = 0;
    for (int k = 1; k < 25; k++) begin
      if (logit[k] > maximum) begin
        maximum = logit[k];
        peak = k;
      end
    end

    // Exponents and their sum
    sum = 0;
    for (int k = 0; k < 25; k++) begin
      level = (longint'(maximum - logit[k]) * scale) / 1024;
      if (level > 255)
        level = 255;
      exponent[k] = EXPONENT[level % 16] / (1 << (level / 16));
      sum += exponent[k];
    end

    // Leading one, quotient and reciprocal
    lead = 0;
    for (int b = 0; b < 32; b++) begin
      if ((sum >> b) != 0)
        lead = b;
    end
    quotient = sum / (1 << (lead - 6));
    reciprocal = (1 << 19) / (quotient + 1);

    // Normalized weights
    total = 0;
    for (int k = 0; k < 25; k++) begin
      normalized[k] = int'((longint'(exponent[k]) * reciprocal) / (longint'(1) << (lead + 5)));
      total += normalized[k];
    end

    // Residual to the peak tap, overflow to tap 12 or 13
    residual = 256 - total;
    capped = normalized[peak] + residual;
    if (capped > 255)
      capped = 255;
    overflow = normalized[peak] + residual - capped;
    spill = (peak == 12) ? 13 : 12;
    for (int k = 0; k < 25; k++) begin
      weights[8*k +: 8] = 8'(normalized[k]);
    end
    weights[8*peak +: 8] = 8'(capped);
    weights[8*spill +: 8] = 8'(normalized[spill] + overflow);
    return weights;
  endfunction

  // Project the four features through a preset and take the softmax
  function automatic logic [199:0] kernel(logic [255:0] word [4], logic [31:0] features);
    int logit [25];
    int bias;
    for (int k = 0; k < 25; k++) begin
      bias = signed_byte(word[k / 7][200 + 8 * (k % 7) +: 8]);
      logit[k] = 256 * bias;
      for (int j = 0; j < 4; j++) begin
        logit[k] += signed_byte(features[8*j +: 8]) * signed_byte(word[j][8*k +: 8]);
      end
    end
    return softmax(logit, int'(word[3][239:232]));
  endfunction

endpackage
