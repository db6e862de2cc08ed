# Written by the functional ECO stage (flow/functional_eco.tcl). signoff/hhd_1_1.frozen.toml is a
# committed copy, which make eco-frozen-list holds equal to the rebuilt one.
[frozen]
reason = "the functional ECO of release 1.1 sweeps the logic that its changed registers no longer read"
except = [
    # dead logic of the changed endpoints, swept after they took the patch
    "_14287_",
    "_14291_",
    "_14292_",
    "_14293_",
    "_14659_",
    "_14662_",
    "_14666_",
    "_14670_",
    "_14674_",
    "_14678_",
    "_14680_",
    "_14681_",
    "_14682_",
    "_14688_",
    "_14692_",
    "_14696_",
    "_14700_",
    "_14704_",
    "_14705_",
    "_14706_",
    "_14707_",
    "_16188_",
    "_16189_",
    "_16190_",
    "_16192_",
    "_20398_",
    "_20399_",
    "_20400_",
    "_20401_",
    "_20402_",
    "_20406_",
    "_20407_",
    "_20409_",
    "_20410_",
    "_20412_",
    "_20413_",
    "_20414_",
    "_20417_",
    "_20418_",
    "_20421_",
    "_20422_",
    "_20423_",
    "_20424_",
    "_20746_",
    "_20747_",
    "_20748_",
    "_20749_",
    "_20750_",
    "_20751_",
    "_20752_",
    "_20760_",
    "_20761_",
    "_20762_",
    "_20765_",
    "_20767_",
    "_20768_",
    "_21021_",
    "_21022_",
    "_21023_",
    "_21024_",
    "_21025_",
    "_21825_",
    "_21864_",
    "hold1312",
    "hold1350",
    "hold1586",
    "hold1641",
    "rebuffer966",
]
