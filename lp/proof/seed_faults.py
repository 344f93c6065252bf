# ==============================================================================
# seed_faults.py  Column alignment copy with seeded faults
# ==============================================================================

import sys

# Original line or lines, then each fault's define and its replacement
FAULTS = [
    (
        "  assign sample_word = {sample_sof, sample_data};\n",
        [("SOF_DROPPED", "  assign sample_word = {1'b0, sample_data};\n")],
    ),
    (
        "    assign line_in_valid[stage] = (column == 3'(stage - 1)) ? sample_valid : line_valid[stage - 1];\n",
        [("COLUMN7_STAGED",
          "    assign line_in_valid[stage] = ((column == 3'(stage - 1)) || ((stage == 7) && (column == 3'd7))) ? sample_valid : line_valid[stage - 1];\n")],
    ),
    (
        "    if (reset || !buffer_used || (pointer == pointer_last)) begin\n",
        [("VALID_POINTER", "    if (reset || !buffer_used || (sample_valid && (pointer == pointer_last))) begin\n"),
         ("POINTER_UNRESET", "    if (!buffer_used || (pointer == pointer_last)) begin\n")],
    ),
    (
        "    else begin\n"
        "      pointer <= pointer + 3'd1;\n",
        [("VALID_POINTER", "    else if (sample_valid) begin\n"
                           "      pointer <= pointer + 3'd1;\n")],
    ),
    (
        "    if (reset) begin\n"
        "      line_valid <= '0;\n",
        [("VALID_UNRESET", "    if (1'b0) begin\n"
                           "      line_valid <= '0;\n")],
    ),
    (
        "  assign last_in_word = (column == 3'd6) ? sample_word : entry_read;\n",
        [("COLUMN6_BUFFERED", "  assign last_in_word = entry_read;\n"),
         ("COLUMN7_STAGED", "  assign last_in_word = (column >= 3'd6) ? sample_word : entry_read;\n")],
    ),
    (
        "  assign aligned_valid = (column == 3'd7) ? sample_valid : line_valid[7];\n"
        "  assign aligned_sof   = (column == 3'd7) ? sample_sof   : last_word[DATA_WIDTH];\n"
        "  assign aligned_data  = (column == 3'd7) ? sample_data  : last_word[DATA_WIDTH-1:0];\n",
        [("COLUMN7_STAGED", "  assign aligned_valid = line_valid[7];\n"
                            "  assign aligned_sof   = last_word[DATA_WIDTH];\n"
                            "  assign aligned_data  = last_word[DATA_WIDTH-1:0];\n")],
    ),
]


def guarded(original, replacements):
    text = ""
    for index, (define, replacement) in enumerate(replacements):
        text += ("`ifdef " if index == 0 else "`elsif ") + define + "\n" + replacement
    return text + "`else\n" + original + "`endif\n"


source_path, copy_path = sys.argv[1:]
with open(source_path) as handle:
    text = handle.read()

# Every original must match exactly once, so that a changed source stops
# the faulted runs instead of leaving a fault out
for original, replacements in FAULTS:
    count = text.count(original)
    if count != 1:
        sys.exit(f"seed_faults.py: {count} matches in {source_path} for:\n{original}")

for original, replacements in FAULTS:
    text = text.replace(original, guarded(original, replacements))

with open(copy_path, "w") as handle:
    handle.write(text)
