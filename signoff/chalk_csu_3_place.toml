# Chalk-CSU goals of the placed database

# CI judges the placed database, which has no power figure, so the power goal stands in the final layout's file.
