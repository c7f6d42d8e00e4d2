# A write of INJECT in the cycle of inject_taken leaves injection closed for good. The filter keeps
# its own flag of the use, which clears only while INJECT is 0.
s/^  logic             inject_open;$/&\n  logic             inject_used;/
s/inject_arm & ~inject_taken & ~(|bank_inject_taken)/inject_arm \& ~inject_used \& ~(|bank_inject_taken)/
s/^      inject_taken <= 1'b0;$/&\n      inject_used <= 1'b0;/
s/^      inject_taken <= |bank_inject_taken;$/&\n      if (|bank_inject_taken)\n        inject_used <= 1'b1;\n      else if (!inject_arm)\n        inject_used <= 1'b0;/
