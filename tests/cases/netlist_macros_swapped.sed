# fails with: expected fail bits 100
s/(g_channel\[1\]\.u_return_buffer\.g_macro\[)1(\]\.u_mem\.u_macro )/\1swap\2/
s/(g_channel\[1\]\.u_return_buffer\.g_macro\[)2(\]\.u_mem\.u_macro )/\11\2/
s/(g_channel\[1\]\.u_return_buffer\.g_macro\[)swap(\]\.u_mem\.u_macro )/\12\2/
