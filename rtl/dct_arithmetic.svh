// Coefficient tables and carry-save arithmetic of the 8x8 DCT, included in both transforms.

  // COEFFICIENTS
  // Entry (m, i) weighs input i of a forward half in output 2m or 2m + 1. The inverse
  // transform reads the same tables transposed.
  function automatic int odd_coefficient(input int m, input int i);
    case (4*m + i)
      0: return 89;
      1: return 75;
      2: return 50;
      3: return 18;
      4: return 75;
      5: return -18;
      6: return -89;
      7: return -50;
      8: return 50;
      9: return -89;
      10: return 18;
      11: return 75;
      12: return 18;
      13: return -50;
      14: return 75;
      default: return -89;
    endcase
  endfunction

  function automatic int even_coefficient(input int m, input int i);
    case (4*m + i)
      0: return 64;
      1: return 64;
      2: return 64;
      3: return 64;
      4: return 83;
      5: return 36;
      6: return -36;
      7: return -83;
      8: return 64;
      9: return -64;
      10: return -64;
      11: return 64;
      12: return 36;
      13: return -83;
      14: return 83;
      default: return -36;
    endcase
  endfunction

  // CARRY-SAVE ARITHMETIC
  // A coefficient times an input is the sum of the input shifted to each set bit of
  // the coefficient. A negative coefficient inverts its terms, and the ones that the
  // inversions leave out are added with the rounding constant.

  // shift of the n-th set bit of a coefficient, -1 past the last
  function automatic int term_shift(input int coefficient, input int n);
    int magnitude;
    magnitude = (coefficient < 0) ? -coefficient : coefficient;
    case (magnitude)
      89: return (n == 0) ? 0 : (n == 1) ? 3 : (n == 2) ? 4 : 6;
      83: return (n == 0) ? 0 : (n == 1) ? 1 : (n == 2) ? 4 : 6;
      75: return (n == 0) ? 0 : (n == 1) ? 1 : (n == 2) ? 3 : 6;
      64: return (n == 0) ? 6 : -1;
      50: return (n == 0) ? 1 : (n == 1) ? 4 : (n == 2) ? 5 : -1;
      36: return (n == 0) ? 2 : (n == 1) ? 5 : -1;
      18: return (n == 0) ? 1 : (n == 1) ? 4 : -1;
      default: return -1;
    endcase
  endfunction

  function automatic logic [31:0] term(input logic [31:0] value, input int coefficient, input int n);
    int shift;
    shift = term_shift(coefficient, n);
    if (shift < 0) begin
      return 32'd0;
    end
    else if (coefficient < 0) begin
      return ~(value << shift);
    end
    else begin
      return value << shift;
    end
  endfunction

  // inverted terms of one output, each short of one
  function automatic int inverted_terms(input int c0, input int c1, input int c2, input int c3);
    int count;
    count = 0;
    for (int n = 0; n < 4; n++) begin
      count = count + (((c0 < 0) && (term_shift(c0, n) >= 0)) ? 1 : 0);
      count = count + (((c1 < 0) && (term_shift(c1, n) >= 0)) ? 1 : 0);
      count = count + (((c2 < 0) && (term_shift(c2, n) >= 0)) ? 1 : 0);
      count = count + (((c3 < 0) && (term_shift(c3, n) >= 0)) ? 1 : 0);
    end
    return count;
  endfunction

  function automatic int odd_correction(input int m);
    return inverted_terms(odd_coefficient(m, 0), odd_coefficient(m, 1), odd_coefficient(m, 2), odd_coefficient(m, 3));
  endfunction

  function automatic logic [31:0] sum3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] carry3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // sixteen terms, packed, to a sum word (upper half) and a carry word, six adder rows
  function automatic logic [63:0] carry_save(input logic [511:0] terms);
    logic [31:0] first [11];
    logic [31:0] second [8];
    logic [31:0] third [6];
    logic [31:0] fourth [4];
    logic [31:0] fifth [3];
    for (int g = 0; g < 5; g++) begin
      first[2*g] = sum3(terms[32*(3*g) +: 32], terms[32*(3*g + 1) +: 32], terms[32*(3*g + 2) +: 32]);
      first[2*g + 1] = carry3(terms[32*(3*g) +: 32], terms[32*(3*g + 1) +: 32], terms[32*(3*g + 2) +: 32]);
    end
    first[10] = terms[511:480];
    for (int g = 0; g < 3; g++) begin
      second[2*g] = sum3(first[3*g], first[3*g + 1], first[3*g + 2]);
      second[2*g + 1] = carry3(first[3*g], first[3*g + 1], first[3*g + 2]);
    end
    second[6] = first[9];
    second[7] = first[10];
    for (int g = 0; g < 2; g++) begin
      third[2*g] = sum3(second[3*g], second[3*g + 1], second[3*g + 2]);
      third[2*g + 1] = carry3(second[3*g], second[3*g + 1], second[3*g + 2]);
    end
    third[4] = second[6];
    third[5] = second[7];
    for (int g = 0; g < 2; g++) begin
      fourth[2*g] = sum3(third[3*g], third[3*g + 1], third[3*g + 2]);
      fourth[2*g + 1] = carry3(third[3*g], third[3*g + 1], third[3*g + 2]);
    end
    fifth[0] = sum3(fourth[0], fourth[1], fourth[2]);
    fifth[1] = carry3(fourth[0], fourth[1], fourth[2]);
    fifth[2] = fourth[3];
    return {sum3(fifth[0], fifth[1], fifth[2]), carry3(fifth[0], fifth[1], fifth[2])};
  endfunction
