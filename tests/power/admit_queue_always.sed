# The admitted queue number loaded in every cycle, not only at a commit
/^      if (decide_stage && commit) begin$/{
N
s/^      if (decide_stage && commit) begin\n        admit_queue <= entry_queue;$/      if (1'b1) begin\n        admit_queue <= entry_queue;/
}
