# Qualified crossings of revisions 1 and 2

# An APB reset alone drops a raised request and returns its qualifiers to their reset values at one
# edge, while the core may still take the request. Revision 3 flushes the crossing after the reset from
# release 1.5 on.
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_select", "u_apb_regs.request_readout", "u_apb_regs.request_clear"]
reason = "held from before the request rises until its acknowledge falls, and read only on the synchronized request, except that an APB reset alone returns them to their reset values at once; with core_clk slower than about 1.3 times the frequency of apb_clk the core can still take the dropped request and then reads those values"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.answer_value"]
reason = "the answer register loads only when it takes a request and holds until the acknowledge has crossed, except after an APB reset alone with core_clk slower than about 1.3 times the frequency of apb_clk, when the core's late answer to a dropped request can complete the next access"
