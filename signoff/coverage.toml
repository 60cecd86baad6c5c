# Abeam-DUE coverage exclusions
