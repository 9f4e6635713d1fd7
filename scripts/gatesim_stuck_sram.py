#!/usr/bin/env python3
import argparse
import re
import sys

READS = [
    (r"(dr_([ab])_r\s*<=\s*mem_arr\[([AB])_ADDR_MUX\])\s*;", r"\1 | stuck(\3_ADDR_MUX);"),
    (r"(dr_([ab])_r\s*<=\s*\(mem_arr\[([AB])_ADDR_MUX\][^;]*\))\s*;", r"\1 | stuck(\3_ADDR_MUX);"),
]


def main():
    parser = argparse.ArgumentParser(
        description="Copies the kit's two-port SRAM model with one bit stuck at 1 in one instance.")
    parser.add_argument("model", help="the kit's SRAM_2P_behavioral_bm_bist model")
    parser.add_argument("output")
    parser.add_argument("--instance", action="append", required=True,
                        help="a part of the instance path; all parts must be found")
    parser.add_argument("--address", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    args = parser.parse_args()

    text = open(args.model).read()
    reads = 0
    for pattern, replacement in READS:
        text, count = re.subn(pattern, replacement, text)
        reads += count
    if reads != 4:
        sys.exit(f"{args.model}: expected 4 reads of the array, found {reads}")

    parts = ", ".join(f'"{part}"' for part in args.instance)
    planted = f"""
// PLANTED FAULT
// Every read of word {args.address} returns bit {args.bit} high in the instance
// whose path holds all of: {parts}.
bit planted = 1'b0;

function automatic bit path_holds(input string path, input string part);
  for (int k = 0; k + part.len() <= path.len(); k++)
    if (path.substr(k, k + part.len() - 1) == part)
      return 1'b1;
  return 1'b0;
endfunction

initial begin
  string path;
  string parts[$];
  parts = '{{{parts}}};
  path = $sformatf("%m");
  planted = 1'b1;
  foreach (parts[k])
    if (!path_holds(path, parts[k]))
      planted = 1'b0;
  if (planted)
    $display("planted stuck-at-1 bit {args.bit} of word {args.address} in %s", path);
end

function automatic [P_DATA_WIDTH-1:0] stuck(input [P_ADDR_WIDTH-1:0] address);
  stuck = (planted && address == {args.address}) ? {{{{(P_DATA_WIDTH-1){{1'b0}}}}, 1'b1}} << {args.bit} : '0;
endfunction
"""
    marker = re.search(r"reg \[P_DATA_WIDTH-1:0\] dr_b_r;\n", text)
    if not marker:
        sys.exit(f"{args.model}: read register of port B not found")
    text = text[:marker.end()] + planted + text[marker.end():]
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
