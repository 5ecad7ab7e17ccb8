#!/bin/sh
# tools that the checks need; they come with the machine image
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys python3 make; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; status=1; }
done
exit $status
