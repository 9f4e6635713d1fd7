// Scan flush bookkeeping used by both gate-level harnesses.
package gatesim_pkg;

  int unsigned errors = 0;

  function automatic void fail(input string text);
    errors++;
    $error("%s", text);
  endfunction

  // The shortest delay at which every bit seen at scan_out repeats the bit
  // sent into scan_in that many shift cycles before, over at least `margin`
  // bits, or -1 when no delay fits.
  function automatic int chain_delay(const ref logic sent[$], const ref logic seen[$], input int margin);
    int total;
    bit fits;
    total = seen.size();
    for (int delay = 1; delay <= total - margin; delay++) begin
      fits = 1;
      for (int t = delay; t < total; t++) begin
        if (seen[t] !== sent[t - delay]) begin
          fits = 0;
          break;
        end
      end
      if (fits)
        return delay;
    end
    return -1;
  endfunction

  function automatic int unknown_count(const ref logic seen[$], input int upto);
    int count;
    count = 0;
    for (int t = 0; t < upto && t < seen.size(); t++)
      if ($isunknown(seen[t]))
        count++;
    return count;
  endfunction

  // Bits of `value` that are X or Z, as a list of indices.
  function automatic string unknown_bits(input logic [127:0] value, input int width);
    string text;
    text = "";
    for (int k = 0; k < width; k++)
      if ($isunknown(value[k]))
        text = {text, (text == "") ? "" : ",", $sformatf("%0d", k)};
    return text;
  endfunction

  // The clk period of the build, given as +clk_period_ns=, else release 1.1's.
  function automatic real clk_period_ns();
    real period;
    if (!$value$plusargs("clk_period_ns=%f", period))
      period = 8.695;
    return period;
  endfunction

  function automatic void finish(input string check);
    if (errors == 0)
      $display("GATESIM PASS %s", check);
    else
      $display("GATESIM FAIL %s (%0d errors)", check, errors);
  endfunction

endpackage
