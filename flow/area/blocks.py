#!/usr/bin/env python3

import collections
import re
import sys

from unit_table import units

# SOLVER
# The multiplier blocks are named by use, so that both designs fill the same
# rows. Release 1.0 has one multiplier for each use. The compact stepping
# shares one multiplier between a stage-2 use and an odd-stage use, and both
# of its registers sit in the same block.
SHARED_17X9 = ([f"stage2_{name}_high" for name in ("ae", "cc", "eu", "cz", "cu", "az")]
               + ["stage3_amplitude_low", "stage3_amplitude_high",
                  "stage5_amplitude_low", "stage5_amplitude_high",
                  "stage7_determinant_low", "stage7_determinant_high"])
SHARED_SIGNED_UNSIGNED = ([f"stage2_{name}_low" for name in ("ae", "cc", "eu", "cz", "cu", "az")]
                          + ["stage7_velocity_low", "stage7_velocity_high",
                             "stage11_amplitude_low", "stage11_amplitude_high",
                             "stage11_delta_low", "stage11_delta_high"])
UNSHARED = ["stage9_determinant_low", "stage9_determinant_high"]

SOLVER = [
    ("Input registers (captured)", [r"g_capture\[\d\]\..*"]),
    ("Multipliers, stage 2 high halves and stages 3, 5, 7 (12 uses)", SHARED_17X9),
    ("Multipliers, stage 2 low halves and stages 7, 11 (12 uses)", SHARED_SIGNED_UNSIGNED),
    ("Multipliers, stage 9 (2 uses)", UNSHARED),
    ("Stage 1 grant multiplexer and normalization", [r"stage1_.*"]),
    ("Joins, 24+24 signed (stages 3, 8)", [r"stage3_(ae|cc|eu|cz|cu|az)", "stage8_velocity"]),
    ("Differences (stage 4)", ["stage4_determinant", "stage4_numerator_a", "stage4_numerator_v"]),
    ("Reciprocal seed ROMs", ["stage2_amplitude_seed", "stage6_determinant_seed"]),
    ("Reciprocal corrections and limits",
     ["stage4_amplitude_correction", "stage8_determinant_correction",
      "stage6_amplitude_reciprocal", "stage10_determinant_reciprocal"]),
    ("Normalization, stages 5 and 9",
     [r"stage5_(determinant_mantissa|determinant_length|n_a|n_v|e_a|e_v)", r"stage9_(n_q|e_q)"]),
    ("Shift counts and limits",
     [r"stage2_(amplitude|delta)_shift", r"stage6_(amplitude|delta)_shift", "stage10_delta_shift"]),
    ("Stage 12 joins and saturating shifters", ["stage12_amplitude", "stage12_delta"]),
    ("Stage 11 readout of time and last", ["stage12_time", "stage12_last"]),
    ("Update register (stage 13)", ["response_time", "report_time", "response_flags",
                                    "response_amplitude", "response_last", "large_update"]),
    ("Tag selection", [r"report_(tag_slot|channel|timestamp|clipped|earlier_flags)"]),
    ("Report formatting", [r"port:.*", "u_reserved_tie"]),
    ("Arbitration, valid bits, pipeline clock gate",
     ["grant", "pending", "last_grant", "stage_valid", "stage_engine", "response_valid",
      "report_write", r"u_pipeline_gate\..*", r"stage\d+_degenerate"]),
]

# ENGINE
ENGINE = [
    ("SRAM macros (3) and their tie cells", [r"u_\w+\.u_sram"]),
    ("Window intake (write, word, data, commit)",
     ["intake_write", "intake_commit", "intake_word", "intake_data"]),
    ("Intake tag registers", ["intake_slot", "intake_channel", "intake_timestamp"]),
    ("Tag store, 8 x 44 bits", [r"store_(slot|channel|timestamp)\[\d\]"]),
    ("Tag registers with store read or shift",
     ["tag_slot", "tag_channel", "tag_timestamp", "tag_register", "tag_word"]),
    ("Held-window pointers and count",
     ["write_entry", "read_entry", "held_count", "buffer_free", "idle"]),
    ("Table pin registers", [r"(value|slope)_(enable|write|address|write_data)"]),
    ("Read capture (value, slope, sample words)", ["value_word", "slope_word", "sample_word"]),
    ("Partial-product multipliers, 16 x 8 (6)", [r"(pp|pd|dd)_(low|high)"]),
    ("Partial-product multipliers, 16 x 5 (4)", [r"(py|dy)_(low|high)"]),
    ("Product adds", [r"product_(pp|pd|dd|py|dy)"]),
    ("Accumulators (with weight_count)", [r"accumulator_.*", "weight_count"]),
    ("Request register", [r"sum_(pp|pd|dd|py|dy)", "no_weight", "request_last",
                          r"u_request_gate\..*"]),
    ("Clip, peak and estimate",
     ["clip_register", "fold_word", "window_clipped", "first_clipped", "last_clipped",
      "clipped_factor", "peak_value", "peak_index", "clip_mask", "estimate_ready",
      "fit_amplitude", "fit_time"]),
    ("Control (phase, term, index, read and tag flags)",
     ["phase", "iteration", "term", "read_index", "buffer_read_enable", "tag_flags",
      r"(load|term|first|last|weight)_(issue|sampled|captured|partial|product)",
      "sums_done", "datapath_enable", "request_valid", r"u_datapath_gate\..*", r"port:.*"]),
]

TABLES = {"solver": SOLVER, "engine": ENGINE}
COPIES = "Pipeline copies (no logic in front)"
OTHER = "Other"


def block_of(group, table):
    for name, patterns in table:
        if any(re.fullmatch(pattern, group) for pattern in patterns):
            return name
    return None


def main():
    kind, groups_file, folder, unit = sys.argv[1:5]
    table = TABLES[kind]
    order = [name for name, _ in table] + [COPIES, OTHER]

    # A gate that feeds groups of several blocks goes to the block with most
    # of them, and a tie to the block listed first. Groups that match no block
    # (plain copies of a stage) do not vote.
    rows = collections.defaultdict(collections.Counter)
    for line in open(groups_file):
        key, cells, macros, area, flops, flop_area = line.rstrip("\n").split("\t")
        if key == "group":
            continue
        cells, flops = int(cells), int(flops)
        members = key.strip("{}").split(" ") if key.startswith("{") else [key]
        votes = collections.Counter(block_of(member, table) for member in members)
        votes.pop(None, None)
        if not votes:
            votes[COPIES if cells == flops and len(members) == 1 else OTHER] = 1
        chosen = min(votes, key=lambda block: (-votes[block], order.index(block)))
        row = rows[chosen]
        row["logic"] += cells - flops
        row["flops"] += flops
        row["cells"] += cells
        row["area"] += float(area)
        if len(votes) > 1:
            row["across"] += cells

    # CHECK
    # The partition is exact, so the blocks must hold exactly the unit's cells,
    # flops and standard-cell area.
    total = sum(rows.values(), collections.Counter())
    expected = units(folder)[unit]
    for column in ("cells", "flops", "area"):
        if abs(total[column] - expected[column]) > 0.5:
            sys.exit(f"{groups_file}: the blocks of {unit} hold {total[column]:.0f} {column}, "
                     f"the unit {expected[column]:.0f}")

    print("block\tlogic\tflops\tcells\tarea\tacross")
    for name in order:
        if name in rows:
            row = rows[name]
            print(f"{name}\t{row['logic']}\t{row['flops']}\t{row['cells']}\t{row['area']:.0f}\t{row['across']}")
    print(f"Total\t{total['logic']}\t{total['flops']}\t{total['cells']}\t{total['area']:.0f}\t{total['across']}")


if __name__ == "__main__":
    main()
