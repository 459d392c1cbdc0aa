# OPTIMISATION
# The design at -O1, and a very large bench file (one long coroutine) at -O0, since at -O1 it alone
# takes minutes. Read from the Verilator output folder once the precompiled headers are built.
include Vbench.mk

OPT_FAST = -O1
OPT_GLOBAL = -O1

LARGE := $(patsubst %.cpp,%.o,$(shell find . -maxdepth 1 -name '*.cpp' ! -name '*Slow*' -size +2000k -printf '%f\n'))
$(LARGE): OPT_FAST = -O0
$(LARGE): VK_PCH_I_FAST = -include $(VK_PCH_H)
