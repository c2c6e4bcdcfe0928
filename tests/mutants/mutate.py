#!/usr/bin/env python3
# ===========================================================================
# mutate.py  Copy of the RTL with one named mutation
# ===========================================================================

import argparse
import json
import re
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

STALE_TERM = """\
            stale_pick[b][l*CLUSTERS+e] = stale_pick[b][l*CLUSTERS+e] && !stale_hit[b][f];
"""

# Mutant 26: the term of bank 3 that keeps entry 13 (list 1, entry 5) behind
# entry 6 is 0, so that entry is never picked while its list is the second.
STALE_TERM_HELD = """\
            stale_pick[b][l*CLUSTERS+e] = stale_pick[b][l*CLUSTERS+e]
                                       && ((b == 3 && l*CLUSTERS+e == 13 && f == 6) ? 1'b0 : !stale_hit[b][f]);
"""

WORD_STAGE_BLOCK = """\
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_start <= 1'b0;
    end else if (flush) begin
      word_valid <= 1'b0;
      word_start <= 1'b0;
    end else if (take) begin
      word_valid <= 1'b1;
      word_start <= head_new_frame;
    end else if (word_advance) begin
      word_valid <= 1'b0;
      word_start <= 1'b0;
    end
  end
"""

# Mutant 109: flush is 0 in the logic of word_valid alone, and word_start
# keeps its flush.
WORD_STAGE_UNFLUSHED = """\
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (take) begin
      word_valid <= 1'b1;
    end else if (word_advance) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_start <= 1'b0;
    end else if (flush) begin
      word_start <= 1'b0;
    end else if (take) begin
      word_start <= head_new_frame;
    end else if (word_advance) begin
      word_start <= 1'b0;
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
    "stale_term_held": {
        "rtl/pixel_writer.sv": [(STALE_TERM, STALE_TERM_HELD)],
    },
    "word_valid_unflushed": {
        "rtl/strip_window.sv": [(WORD_STAGE_BLOCK, WORD_STAGE_UNFLUSHED)],
    },
}

# ---------------------------------------------------------------------------
# Copy
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Write a mutated copy of the design's RTL files.")
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--suffix", default="",
                        help="appended to every module name, so that the copy can sit beside the RTL")
    arguments = parser.parse_args()

    design = json.loads((PROJECT / "design.json").read_text())
    edits = MUTATIONS[arguments.mutation]
    unknown = set(edits) - set(design["files"])
    if unknown:
        sys.exit(f"mutate: {', '.join(sorted(unknown))} not among the design files")

    # Module names, renamed as whole words outside comments. Packages keep theirs.
    sources = {name: (PROJECT / name).read_text() for name in design["files"]}
    modules = sorted({match for text in sources.values()
                      for match in re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)})
    renamed = re.compile(r"\b(" + "|".join(modules) + r")\b")

    if arguments.out_dir.exists():
        shutil.rmtree(arguments.out_dir)
    copies = []
    for name in design["files"]:
        text = sources[name]
        for old, new in edits.get(name, []):
            count = text.count(old)
            if count != 1:
                sys.exit(f"mutate: {arguments.mutation} expects its text once in {name}, found {count}")
            text = text.replace(old, new)
        if arguments.suffix:
            lines = []
            for line in text.splitlines(keepends=True):
                code, mark, comment = line.partition("//")
                lines.append(renamed.sub(lambda match: match.group(1) + arguments.suffix, code) + mark + comment)
            text = "".join(lines)
        target = arguments.out_dir / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        copies.append(str(target))

    (arguments.out_dir / "files.txt").write_text("\n".join(copies) + "\n")
    print(f"mutate: {arguments.mutation} written to {arguments.out_dir}, {len(copies)} files")


if __name__ == "__main__":
    main()
