# fails with: macro 4: word
/g_channel\[0\]\.u_return_buffer\.g_macro\[0\]\.u_mem\.u_macro /,/\);$/ {
  /\.raddr_in\(\{/ {
    N
    s/\{([^,]*),\n( *)([^,]*),/{\3,\n\2\1,/
  }
}
