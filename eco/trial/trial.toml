# The trial is never signed off. The ECO stage reads only the cells that the patch removes, and a
# metal-only change removes none.
[frozen]
except = []
