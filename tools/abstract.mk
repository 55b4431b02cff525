# Abstract check: KLayout's Python module reads the final DEF with the cells'
# LEF views and compares it with the abstract. It stays out of tools.mk, whose
# hash every layout stage carries from synthesis on.
ABSTRACT_CHECK_RUN = python3
