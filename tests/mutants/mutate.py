#!/usr/bin/env python3
# ===========================================================================
# mutate.py  Copy of the RTL with one named mutation
# ===========================================================================

import argparse
import json
import shutil
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent.parent

# ---------------------------------------------------------------------------
# Mutations
# ---------------------------------------------------------------------------

# Each edit replaces text that must occur exactly once in its file, so that a
# change to the RTL stops the script instead of giving an unchanged copy.

CLEAR_SEQ_BLOCK = """\
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seq  <= '0;
      list_valid <= '0;
    end else if (flush) begin
      clear_seq  <= '0;
      list_valid <= '0;
    end else begin
      if (list_finished[0] && list_finished[1]) begin
        clear_seq <= clear_seq + SEQ_W'(2);
      end else if (list_finished[0]) begin
        clear_seq <= clear_seq + 1'b1;
      end
"""

LISTS_BLOCK = """\
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
    end else if (flush) begin
      list_valid <= '0;
    end else begin
"""

# The register keeps its flush and its count but loses the asynchronous
# reset, exactly as the sign-off's mutant 104 ties that reset inactive.
CLEAR_SEQ_UNRESET = """\
  always_ff @(posedge clk) begin
    if (flush) begin
      clear_seq <= '0;
    end else if (list_finished[0] && list_finished[1]) begin
      clear_seq <= clear_seq + SEQ_W'(2);
    end else if (list_finished[0]) begin
      clear_seq <= clear_seq + 1'b1;
    end
  end

"""

# Neither reset nor flushed, so a stale sequence survives every reset
CLEAR_SEQ_KEPT = """\
  always_ff @(posedge clk) begin
    if (list_finished[0] && list_finished[1]) begin
      clear_seq <= clear_seq + SEQ_W'(2);
    end else if (list_finished[0]) begin
      clear_seq <= clear_seq + 1'b1;
    end
  end

"""

MUTATIONS = {
    "clear_seq_unreset": {
        "rtl/pixel_writer.sv": [(CLEAR_SEQ_BLOCK, CLEAR_SEQ_UNRESET + LISTS_BLOCK)],
    },
    "clear_seq_kept": {
        "rtl/pixel_writer.sv": [(CLEAR_SEQ_BLOCK, CLEAR_SEQ_KEPT + LISTS_BLOCK)],
    },
}

# ---------------------------------------------------------------------------
# Copy
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Write a mutated copy of the design's RTL files.")
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("out_dir", type=Path)
    arguments = parser.parse_args()

    design = json.loads((PROJECT / "design.json").read_text())
    edits = MUTATIONS[arguments.mutation]
    unknown = set(edits) - set(design["files"])
    if unknown:
        sys.exit(f"mutate: {', '.join(sorted(unknown))} not among the design files")

    if arguments.out_dir.exists():
        shutil.rmtree(arguments.out_dir)
    copies = []
    for name in design["files"]:
        text = (PROJECT / name).read_text()
        for old, new in edits.get(name, []):
            count = text.count(old)
            if count != 1:
                sys.exit(f"mutate: {arguments.mutation} expects its text once in {name}, found {count}")
            text = text.replace(old, new)
        target = arguments.out_dir / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        copies.append(str(target))

    (arguments.out_dir / "files.txt").write_text("\n".join(copies) + "\n")
    print(f"mutate: {arguments.mutation} written to {arguments.out_dir}, {len(copies)} files")


if __name__ == "__main__":
    main()
