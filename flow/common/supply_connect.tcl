# Supply pins of new cells

# Port buffers, repair buffers and resized cells come without supply
# connections. The rules that the grid script set are kept in the database,
# so global_connect joins them.
global_connect
