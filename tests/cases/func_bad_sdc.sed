# Spoils constraints/func.sdc for the ci-flow-bad-sdc target: the frame store's data bus is
# misnamed, so its pattern matches no port and the registers behind it go unconstrained.
s/fetch_rsp_data\*/fetch_rsp_bits*/
